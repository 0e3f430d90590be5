# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the floorplan of the routed macro of release 1.4 (run `memory_diodes`, commit `7accc64`) without its nets: the four
512 x 64 memories upright against the west and east edges with the chain channel between them, the row buffer and
the equivalence table along the north edge, the chain pins in the channel on both edges, the depth input on the
south edge and the AHB and clock pins on the north edge. The clock nets are drawn in the specification's clock tree
section.

## Releases

Release 1.3 (commit `1c31839`, run `cut_mend`, `runs/cut_mend.rst`) is the last design signed off at both levels:
SIGNOFF PASS for the macro and SIGNOFF OPEN for the row on its 'tool:' item alone. The macro of 1.4 passes its
sign-off at `7accc64`; its test row does not (below). Releases 1.2 (`f2b9403`), 1.1 (`88ff2d7`) and
1.0 (`88bd52c`) stay buildable from their commits with their records in `runs/`.

The work towards release 1.4 replaces the cut record of 1.3 in the boundary link, which hung a row or paired
neighbours one frame apart after a core reset when pixels without `depth_sof` came before a frame or when the
strips were fed independently. Every instance now counts the sof pixels that it takes in a frame index that only
power-up clears, the link keeps the west's index and its own count of first-row records sent through a core
reset, and the restart record carries the number of frames that the reset dropped (specification, sections
Boundary link, Frame index and Restart rules). `make row-align` holds twelve row runs of these cases, all of
which fail on the RTL of 1.3.

Run `memory_diodes` (`runs/memory_diodes.rst`) lays out the final RTL of 1.4 (`c6e22ce`) at commit `7accc64`.
A strict reading of the kit's antenna rules had found two SRAM address inputs of the previous layout over the
limit (232 and 221 against 200 at Metal4), on nets whose driver joins only through a higher metal, which neither
OpenROAD's check nor the kit's deck shows. The flow now places an antenna diode beside every memory input and beside
every gate that a memory output drives (`flow/diodes.tcl`; specification, section Antenna diodes at the memories),
and a timing ECO stage on the extracted layout (`flow/barbtail/timing_eco.tcl`) repairs the depth port's paths,
which the first sign-off run of this layout read 0.559 ns short at slow. `make signoff` at `7accc64` gives the macro
SIGNOFF PASS (30 checks passed, none open). The test row fails: its east end output `east_bnd_data[12]` misses
setup at slow by 0.029 ns, and its mutants stand at 83.3% and 65% against 85% and 70%, beside its 'tool:' item.
Release 1.4 is therefore not signed off as a whole; 1.3 remains the last release signed off at both levels.

An earlier run, `frame_index` (`runs/frame_index.rst`), laid out a first version of the mended link (`fbdec95`);
its sign-off failed on a locked test input that it had changed, on the clock slew at the typical corner and on
its record. The link was then changed so that a restart record that ends a frame raises the west index past that
frame (`chain_boundary.sv`, `west_floor`), which keeps that input valid.

The picture, the committed views in `views/` and the antenna figures of the integration notes are those of the
layout of `7accc64`. The ports stage (`flow/barbtail/ports.tcl`) buffers the long wires of chain outputs whose
registers lie far from their pins. The reroute stage of 1.1 (`flow/barbtail/reroute.tcl`) stays in the tree for
the netlist of 1.1 and runs at `88ff2d7`; later builds do not call it.

## RTL freeze

Release 1.4 changes the RTL of 1.3 (`de6ee0a`) in `chain_boundary.sv`, `barbtail.sv`, `integral_builder.sv` and
`barbtail_pkg.sv` for the failing `make row-align` runs alone, and its RTL is frozen at commit `c6e22ce`, the RTL
of run `memory_diodes`.
Release 1.3 changes the RTL of 1.2 (`e760b92`) for the failing cut runs alone, and its RTL is frozen at commit
`de6ee0a` (`1c31839` adds a cast that synthesis does not see). Release 1.2 changed the RTL of 1.1 (`c5e8089`) for
the failing tests of the boundary link and the configuration crossing. Release 1.1 reopened the freeze for its power and
logic-depth changes. Release 1.0's RTL was frozen at commit `a9166a0`. Its last change registers the early start event of the integral builder
ahead of its 16-bit count, because the depth inputs reached that count in the same cycle and missed setup by
0.262 ns on the layout of the first freeze (`runs/frozen_partial.rst`). The change before it keeps the binary code
of one register in synthesis (`runs/first_signoff.rst`). Later RTL changes need a reason from a report, a review
or a failing test.

The outline was fixed at the first freeze: a core of 1546.08 x 2014.74 um (3.115 mm2) and a die of 1561.44 x
2029.86 um (3.170 mm2), 1.3 tall to 1 wide at 56.0% utilization of the synthesized cells and the six memories.
After scan, the clock tree and repair the cells and memories cover 68.8% of the core (run `closure`).

## Targets and results

The 1.4 figures come from run `memory_diodes`, `make signoff` at `7accc64` (`runs/memory_diodes.rst`), and the
1.3 figures from run `cut_mend`, `make signoff` at `1c31839` (`runs/cut_mend.rst`). Timing is extracted, at the
slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5% derates and the specification's
uncertainties, each corner in a session of its own.

| target | required | 1.4 (`memory_diodes`) | 1.3 (`cut_mend`) | state of 1.4 |
|---|---|---|---|---|
| sign-off of `barbtail` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, none open (the record was written by this run) | SIGNOFF PASS, 31 passed | met |
| function | bit-exact against the reference model | macro bench 16 of 16 items, gate-level simulation of both netlists 24 of 24; row bench 16 of 16 items and its gate-level simulation 24 of 24; `make row-cut` 9 of 9, `make row-align` 12 of 12 | macro bench 16 of 16, row bench 12 runs, `make row-cut` 9 of 9 | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | 5.99, 4.18, 3.94 | met |
| core clock `clk` | 8.51 ns at every corner, both modes | setup WNS `func` +0.215 ns slow, +1.758 typical, +2.590 fast; `shift` +7.295, +7.808, +8.077 | `func` +0.033, +2.488, +3.023; `shift` +7.353, +7.817, +8.081 | met |
| hold | every corner, both modes | hold WNS `func` +0.201 ns slow, +0.111 typical, +0.050 fast; `shift` +0.201, +0.111, +0.050 | `func` +0.182, +0.107, +0.051 | met |
| fabric clock `hclk` | 20 ns | included above | included | met |
| insertion delay | 2.0 to 2.7 ns at every port register of `clk`, slow corner | 2.375 to 2.532 ns (221 port registers) | 2.345 to 2.469 ns | met |
| skew | at most 0.5 ns over the flip-flops | 0.454 ns at slow by `make clock-check` (2.361 to 2.815 ns), 0.329 typical, 0.249 fast; sign-off's figure 0.432 ns | 0.419 ns at slow (sign-off 0.399) | met |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.179 ns at slow, 0.755 typical, 0.514 fast | 1.150, 0.732, 0.493 | met |
| outline | die at most 3,170,000 um2, 1.3 tall to 1 wide at 56% | 1561.44 x 2029.86 um (3,169,505 um2), unchanged | the same | met |
| size | about 32,000 placed cells | 56,195 logic cells and 11,398 flip-flops at synthesis, 81,155 placed cells without fill (1,861 antenna diodes), 1,426,657 um2 (68.1% of the core with the memories) | 55,496 and 11,367; 78,444 placed, 1,399,314 um2 | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router marker, no open or short | the same | met |
| DRC and LVS | clean, no waiver | no DRC violation with the kit's deck and its extra rule sets, LVS 12 of 12 with the memories as the kit's black boxes | the same | met |
| antennas | none | no net over the ratio by OpenROAD's check and the kit's deck; by the strict deck no memory pin over it, two standard-cell inputs at 200.6 and 200.0 | OpenROAD's check and the kit's deck; strict deck not run | met by the sign-off's checks; two misses by the strict deck |
| power grid | Metal5 and TopMetal1 | TopMetal1 straps, Metal5 straps between the rails and over the memories | the same | met |
| static IR drop | 1.5% of the 2% in the macro | 0.062% on VDD (0.744 mV) | 0.056% (0.667 mV) | met |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 19 of 19 items, clock slew at most 135.8 ps | 19 of 19, 80 ps | met |
| RTL and netlist compared | every register | netlist against synthesis 6 of 6 proved; RTL 7 of 7 items, with 9 of 35,715 compare points resting on random simulation, not a proof | the same, 9 of 11,389 registers | met |
| scan | every chain flushes | 8 chains of 1511 (six), 1507 and 825 flip-flops flush in the final netlist | 1506 (seven) and 825 | met |
| four-state | no unknown control output after reset | passes at both levels (110,629 and 112,073 samples, none unknown) | passes | met |
| configuration crossing through a fabric reset | the core keeps its set | `make config-reset` 222 of 222 trials | 222 of 222 | met |
| mutants | 26 of 30 and 14 of 20 (macro), 85% and 70% (row) | macro 90% and 95%, row 83.3% and 65% | macro 86.7% and 90%, row 86.7% and 70% | macro met; row missed (83.3% against 85%, 65% against 70%) |
| coverage | line and branch | 98.8% of lines, 97.9% of branches | 98.4%, 97.6% | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 0 of 360 chain paths over 50 ps at slow (worst -0.042 ns in setup, +0.047 ns in hold) and at fast (-0.020, +0.021 ns) | 0 of 360 over 50 ps | met |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances on a 6326.40 x 2113.02 um die, `make check-row` 0 failed, routed with no violation, DRC 0, LVS 10 of 10; setup WNS -0.029 ns at slow (output `east_bnd_data[12]` of `u_strip3`, 2 of 192 outputs), hold WNS +0.066 ns at fast; SIGNOFF FAIL, 26 passed, failed on `slack` and `mutants`, open on the parasitics of abutted nets (a fault of the command) | SIGNOFF OPEN on the 'tool:' item alone; setup +0.225 ns, hold +0.085 ns | not met: the row's output setup by 0.029 ns and its mutants |
| release check | `signoff run --release` at both levels | not run | `make release` at `1c31839`: macro PASS; row FAIL on `parasitics` alone | not run |

| power target of 1.1 | 1.0 | required | 1.4 (`memory_diodes`) | 1.3 (`cut_mend`) | state of 1.4 |
|---|---|---|---|---|---|
| power at the workload, typical corner (`power_mw`) | 61.8 mW | at most 53.0 mW | 39.293 mW | 38.437 mW | met |
| clock network at the workload | 28.7 mW | at most 20.0 mW | 14.607 mW (`make clock-power`) | 13.933 mW | met |
| idle power (`make idle-power`) | 48.041 mW | at most 14.412 mW (30%) | 12.039 mW, 25.1% of 1.0 | 11.478 mW, 23.9% of 1.0 | met |
| frame average at 30 fps (`checks/frame_power.py`) | 53.7 mW | reported | 23.221 mW | 22.539 mW | reported |

## Status

Closed:

- The SRAM inputs over the antenna limit by the strict reading (two address inputs of the layout of `fbdec95`, at
  232 and 221): every memory input and every gate that a memory drives has a diode beside it (`make check-diodes`,
  also run by the final stage; `make check-diodes-bad` refuses the database without them), and the strict deck on
  the GDS of `7accc64` finds no memory pin over the limit (`runs/memory_diodes.rst`).
- The final RTL of 1.4 (`c6e22ce`) is laid out (run `memory_diodes`). The macro's sign-off passes at
  `7accc64` (SIGNOFF PASS, 30 checks passed, none open), with setup WNS +0.215 ns at slow and hold WNS +0.050 ns at
  fast.
- CI (`.ci/run` in a clean clone with an empty home folder) passed at `29b65b8` in 35.4 minutes, with the
  damaged-input checks of `make signoff` running beside it.
- Clock slew at the typical corner, which missed on the layout of `fbdec95`: the sign-off's clock items pass on
  the layout of `7accc64`, and its pending row is gone.
- The defects of release 1.3 in the boundary link (`doc/design_review.rst`, L10 to L13): pixels without
  `depth_sof` before a frame no longer cut a frame, and with independent feeds a core reset no longer leaves the
  east neighbour, or the reset instance, pairing frames one apart in the runs of `make row-align` (twelve runs,
  all failing on the RTL of 1.3, all passing on the RTL of 1.4). `make row-cut` passes 9 of 9, and the macro
  and row benches pass their sign-off runs.
- The case of 1.3 in which a core reset after the depth port had taken a whole short frame held the west's
  first-row record of that frame: the frame index drops that record. No run makes the case.

Open:

- The test row's sign-off at `7accc64` fails on `slack`: the east end output `east_bnd_data[12]` of `u_strip3`
  misses setup at slow by 0.029 ns (2 of 192 outputs; +0.003 ns on the layout of `fbdec95`). No stage has been
  changed for it.
- The row's mutants: 83.3% (25 of 30) and 65% (13 of 20) against 85% and 70%. The survivors include mutants of
  the frame index logic of `chain_boundary` (`west_floor`, `ending`, `west_take`, `first_dropped`), which the
  row bench of the sign-off does not reach; `make row-align` is not among its runs. No test was added for them.
- Two standard-cell inputs stay over the antenna limit by the strict deck on the GDS of `7accc64`: `_119622_/A1`
  (`sg13g2_o21ai_1`) at 200.6 from Metal3 on, and `place22934/A` (`sg13g2_buf_1`) at 200.0 from Metal4 on, on nets
  whose driver joins only through a higher metal. OpenROAD reads the first at 199.88, just under its limit, so no
  repair round took it. They are under the 220 that the sign-off command's notes allow to stand, and are listed
  here as misses.
- 155 of the 1,382 memory inputs have their diode more than 30 um from the pin, up to 250 um, near the two corners
  where a statistics bank's keep-out meets that of the row buffer or the equivalence table and no row lies within
  20 um of the pins. The strict deck finds none of them over the limit on this layout; a later route may differ.
- The strict deck was not run on the test row of 1.2 to 1.4. On the abstract of `7accc64` the upper bound of an
  abutted link's ratio before its driver joins is 233.1 (`west_res_data[28]`), 17% over the limit (integration
  notes, Antennas at the edge); on 1.1's row the deck found no link over it.
- The stages `5_3_eco`, `5_5_ports` and `5_6_timing` repeat the same reroute and antenna-repair rounds in three
  scripts (about 20 lines each).
- The RTL after 1.4 mends the boundary link (design review, L14 to L16): a restart record moves the west index
  by its count alone, and both resets of one instance may be asserted only together with those of every other
  instance. `make row-link` holds eight row runs of the cases, all failing on the RTL of 1.4 and passing on the
  mended RTL. The mended RTL is not yet laid out or signed off; every layout figure above is of `7accc64`.
- `barbtail_row:parasitics` ('tool:'): the command reads the 180 chain nets between abutted strips as unrouted,
  though their pins meet and need no wire (`runs/row_closure.rst`). `make check-row` stands in.
- The row bench's new runs see only the row's ports: a stop is detected from the ports, and the reset moment is
  checked from the admissions alone. The strips' boundary records other than strip 3's are seen only through the
  pairs. Resets of strip 3, PAIR_EN 0 and two resets in one run are not in `make row-align`.
- The ten deepest endpoints after synthesis lie in the normal datapath at 44 to 47 logic levels against the
  specification's 25; they meet timing and are not restructured.
- The RTL and netlist comparison leaves 9 of 11,389 registers on random simulation, not on a proof.
- The row's mutants stood at 86.7% and 70% in 1.3, at their bars; the two PAIR_EN-0 survivors of `chain_boundary`
  have no row test.
- `make release` and `make handoff` were not run at this commit.

## Building and testing

The project needs the installed tools of this machine: the sign-off command `signoff` (it judges every check of
the design), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with its built-in `read_slang`, Verilator,
Icarus Verilog 13, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, with Python 3 and `pytest` (installed by the
CI script). The layout picture also needs ImageMagick (Debian package `imagemagick`).

The test command is `make test`, which runs `.ci/run`:

- the reference model's unit tests, and the regeneration of every case in `tests/cases/`, which must leave them
  unchanged;
- `signoff run --only lock,design,bench` at both levels, and coverage and mutants of the macro;
- the project's own checks: a four-state simulation of both levels in Icarus, the throughput at 6, 8 and 12
  multipliers (`checks/`), the configuration crossing through a fabric reset (`make config-reset`), the nine
  core resets early in a frame of the row bench (`make row-cut`), its twelve resets with stray pixels and
  independent feeds (`make row-align`) and its eight resets while the east neighbour waits for a first row
  (`make row-link`);
- the flow of `barbtail` from synthesis through global placement, whose stage scripts fail on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed macro and on the row's netlist, the floorplan and scan check, and the scan
  shift through every chain of the placed netlist, each also run on a damaged copy that it must refuse.

`make signoff` rebuilds both levels from the checkout through their GDS and views, runs `signoff` whole on
`signoff/barbtail.toml` and `signoff/barbtail_row.toml`, and then the project's own checks: the scan shift,
the clock figures at three corners (`make clock-check`), the flat row timing (`make row-timing`), the
four-state simulation, the throughput, the configuration reset simulation, the cut, align and link runs, the row check, the clock
network's power against its 20 mW (`make clock-power`), the idle power and frame average (`make idle-power`) and
the inside antenna shares of the committed abstract (`make antenna-share`) and the memory diodes
(`make check-diodes`), with the damaged inputs that each must refuse. It exits non-zero when a check
fails or a level's verdict is neither PASS nor OPEN. For run `memory_diodes` the macro's stages took, on 8
threads from an empty folder and with other runs beside the later ones: synthesis 150 s, floorplan to placement
15 minutes, the clock tree stages 24, global route 10, detailed route 56, the ECO 34, the patch and ports stages
36, the timing ECO 18, the final stage 4, and the views 5 (`runs/memory_diodes.rst`). With those
stages current, `make signoff NUM_CORES=9` at `7accc64` rebuilt the row's stages (12 minutes) and ran the macro's
sign-off in 69 minutes (DRC 68 of them) and the row's in 39; the own checks were run by the same make targets
in a command of their own beside the row's run (all passed), and `make signoff` was stopped after the row's
verdict.
`make release` runs the command's release bars at both levels on what `make signoff` built. `make antenna-strict`
runs the strict copy of the kit's antenna deck on the row's GDS, and with `ANTENNA_GDS=build/barbtail/6_final.gds
ANTENNA_TOP=barbtail` on the macro's (33 minutes), outside `make signoff`.

## Hand-off

`make handoff` gathers the hand-off views of the built macro under `build/handoff/` (GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF at each corner, the SDC of both modes, the specification, the interface and
integration notes and the reference model) with a `MANIFEST.sha256` of every file. It reuses what `make signoff`
built and rebuilds whatever is out of date. The abstract and the three Liberty views of the final database
are also committed in `views/` by `make commit-views`, the test row reads them from there, and every sign-off run
of the macro compares them with the ones it rebuilds (`[[rebuilt]]` in `signoff/barbtail.toml`). The digests of
1.3's hand-off databases and views are in `runs/cut_mend.rst`, those of 1.2 in `runs/link_mend.rst` and those of 1.1
in `runs/release_1_1.rst`. The chip's integration is described in
[doc/integration.rst](doc/integration.rst).

Each physical stage saves its database under `build/barbtail/` (`make synth`, `floorplan`, `global-place`,
`place`, `clock-tree`, `route`, `final`, `gds`, `views`; the stages after detailed routing are `5_3_eco`,
`5_4_patch`, `5_5_ports` and `5_6_timing`) and reruns only when the content of its inputs changes.
The stages run on 8 threads whatever `NUM_CORES` says, because placement and routing repeat exactly only at a
fixed count. The row's stages are `make row-floorplan`, `row-place`, `row-route` and `row-gds`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the macro (`barbtail`) and the test row (`barbtail_row`), one module per file |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) for both levels, and the one the timing views are written from |
| `flow/` | ORFS synthesis configuration and the project's own Tcl stages for both levels, with their make rules |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items and design descriptions |
| `checks/` | the project's own short checks |
| `doc/` | specification, interface, design review, integration and verification notes |
| `runs/` | table of runs, the sign-off record and a record of each run that decided something |
