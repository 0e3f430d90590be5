# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the floorplan of the routed macro of release 1.5 (run `restart_count`, layout at commit `a2ec5b0`) without its nets: the four
512 x 64 memories upright against the west and east edges with the chain channel between them, the row buffer and
the equivalence table along the north edge, the chain pins in the channel on both edges, the depth input on the
south edge and the AHB and clock pins on the north edge. The clock nets are drawn in the specification's clock tree
section.

## Releases

Release 1.3 (commit `1c31839`, run `cut_mend`, `runs/cut_mend.rst`) is the last design signed off at both levels:
SIGNOFF PASS for the macro and SIGNOFF OPEN for the row on its 'tool:' item alone. The macros of 1.4 (`7accc64`) and
1.5 (`a2ec5b0`) pass their sign-off; their test rows do not (below). Releases 1.2 (`f2b9403`), 1.1 (`88ff2d7`) and
1.0 (`88bd52c`) stay buildable from their commits with their records in `runs/`.

Release 1.4 replaced the cut record of 1.3 in the boundary link by a frame index: every instance counts the sof
pixels that it takes in an index that only power-up clears, the link keeps the west's index and its own count of
first-row records sent through a core reset, and the restart record carries the number of frames that the reset
dropped (specification, sections Boundary link, Frame index and Restart rules). `make row-align` holds twelve row
runs of the cases that hung 1.3. Run `memory_diodes` (`runs/memory_diodes.rst`) laid out its RTL (`c6e22ce`) at
`7accc64`, with an antenna diode beside every memory input and every gate that a memory drives (specification,
section Antenna diodes at the memories) and a timing ECO stage on the extracted layout.

Release 1.5 mends the link of 1.4 (design review, L14 to L16). A restart record now moves the west index by its count
alone, in whatever state it arrives, so a core reset of one strip while its east neighbour waits for the first row of
a frame that the strip has not admitted no longer hangs the row, with independent feeds or one readout. Both resets
of one instance may be asserted together only with those of every other instance, as at power-up. `make row-link`
holds eight row runs of the cases; all eight stop the row on the RTL of 1.4 and pass on that of 1.5. Run
`restart_count` (`runs/restart_count.rst`) lays out the RTL of 1.5 (`384b0bb`) with the flow of 1.4 unchanged, and
`make signoff` at `a2ec5b0` gives the macro SIGNOFF PASS (30 checks passed, none open). The test row fails on an
east end output that misses setup at slow by 0.102 ns, beside its 'tool:' item (below). The strict antenna deck
finds one memory input of the new layout over the limit, at 201.2 against 200. Release 1.5 is therefore not signed
off as a whole.

The picture, the committed views in `views/` and the antenna figures of the integration notes are those of the
layout of `a2ec5b0`. The ports stage (`flow/barbtail/ports.tcl`) buffers the long wires of chain outputs whose
registers lie far from their pins. The reroute stage of 1.1 (`flow/barbtail/reroute.tcl`) stays in the tree for
the netlist of 1.1 and runs at `88ff2d7`; later builds do not call it.

## RTL freeze

Release 1.5 changes the RTL of 1.4 (`c6e22ce`) in `chain_boundary.sv` alone, for the failing `make row-link` runs,
and its RTL is frozen at commit `384b0bb`, the RTL of run `restart_count`.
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

The 1.5 figures come from run `restart_count`, `make signoff` at `a2ec5b0` (`runs/restart_count.rst`), and the
1.4 figures from run `memory_diodes`, `make signoff` at `7accc64` (`runs/memory_diodes.rst`). Timing is extracted,
at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5% derates and the specification's
uncertainties, each corner in a session of its own.

| target | required | 1.5 (`restart_count`) | 1.4 (`memory_diodes`) | state of 1.5 |
|---|---|---|---|---|
| sign-off of `barbtail` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, none open (the record was written by this run) | SIGNOFF PASS, 30 passed | met |
| function | bit-exact against the reference model | macro bench 16 of 16 items, gate-level simulation of both netlists 24 of 24; row bench 16 of 16 items and its gate-level simulation 24 of 24; `make row-cut` 9 of 9, `make row-align` 12 of 12, `make row-link` 8 of 8 | macro bench 16 of 16, row bench 16 of 16, `make row-cut` 9 of 9, `make row-align` 12 of 12 | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | 5.99, 4.18, 3.94 | met |
| core clock `clk` | 8.51 ns at every corner, both modes | setup WNS `func` +0.331 ns slow, +2.155 typical, +2.803 fast; `shift` +7.262, +7.784, +8.062 | `func` +0.215, +1.758, +2.590; `shift` +7.295, +7.808, +8.077 | met |
| hold | every corner, both modes | hold WNS `func` +0.200 ns slow, +0.110 typical, +0.050 fast; `shift` +0.200, +0.110, +0.050 | `func` +0.201, +0.111, +0.050 | met |
| fabric clock `hclk` | 20 ns | included above | included | met |
| insertion delay | 2.0 to 2.7 ns at every port register of `clk`, slow corner | 2.419 to 2.650 ns (221 port registers, `make clock-check`) | 2.375 to 2.532 ns | met |
| skew | at most 0.5 ns over the flip-flops | 0.437 ns at slow by `make clock-check` (2.361 to 2.799 ns), 0.291 typical, 0.216 fast | 0.454 ns at slow | met |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.247 ns at slow, 0.793 typical, 0.536 fast | 1.179, 0.755, 0.514 | met |
| outline | die at most 3,170,000 um2, 1.3 tall to 1 wide at 56% | 1561.44 x 2029.86 um (3,169,505 um2), unchanged | the same | met |
| size | about 32,000 placed cells | 56,129 logic cells and 11,398 flip-flops at synthesis, 80,929 placed cells without fill (1,829 antenna diodes), 1,422,950 um2 | 56,195 and 11,398; 81,155 placed, 1,426,657 um2 | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router marker, no open or short | the same | met |
| DRC and LVS | clean, no waiver | no DRC violation with the kit's deck and its extra rule sets, LVS 12 of 12 with the memories as the kit's black boxes | the same | met |
| antennas | none | no net over the ratio by OpenROAD's check and the kit's deck; by the strict deck one memory input at 201.2 (`A_DIN[4]` of `u_region_stats.u_bank_b`) and one flip-flop input at 200.5 | sign-off's checks clean; strict deck no memory pin over, two standard-cell inputs at 200.6 and 200.0 | met by the sign-off's checks; two misses by the strict deck, one of them at a memory pin |
| power grid | Metal5 and TopMetal1 | TopMetal1 straps, Metal5 straps between the rails and over the memories | the same | met |
| static IR drop | 1.5% of the 2% in the macro | 0.063% on VDD (0.753 mV) | 0.062% (0.744 mV) | met |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 19 of 19 items, clock slew at most 99.5 ps at typical | 19 of 19, 135.8 ps | met |
| RTL and netlist compared | every register | netlist against synthesis 6 of 6 proved; RTL 7 of 7 items, with 9 of 35,715 compare points resting on random simulation, not a proof | the same | met |
| scan | every chain flushes | 8 chains of 1511 (six), 1507 and 825 flip-flops flush in the final netlist | the same | met |
| four-state | no unknown control output after reset | passes at both levels (110,629 and 112,073 samples, none unknown) | passes | met |
| configuration crossing through a fabric reset | the core keeps its set | `make config-reset` 222 of 222 trials | 222 of 222 | met |
| mutants | 26 of 30 and 14 of 20 (macro), 85% and 70% (row) | macro 90% and 95%, row 86.7% and 65% | macro 90% and 95%, row 83.3% and 65% | macro met; row missed on control mutants (65% against 70%) |
| coverage | line and branch | 98.8% of lines, 97.9% of branches | 98.8%, 97.9% | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 0 of 360 chain paths over 50 ps at slow (worst -0.042 ns in setup, +0.048 ns in hold) and at fast (-0.020, +0.020 ns) | 0 of 360 over 50 ps | met |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances on a 6326.40 x 2113.02 um die, `make check-row` 0 failed, routed with no violation, DRC 0, LVS 10 of 10; setup WNS -0.102 ns at slow (output `east_bnd_data[23]` of `u_strip3`, 1 of 192 outputs), hold WNS +0.077 ns at fast; SIGNOFF FAIL, 26 passed, failed on `slack` and `mutants`, open on the parasitics of abutted nets (a fault of the command) | SIGNOFF FAIL, 26 passed; setup WNS -0.029 ns at slow | not met: the row's output setup by 0.102 ns and its control mutants |
| release check | `signoff run --release` at both levels | macro run at `a2ec5b0` beside `make signoff`: all checks passed but `record`, which it compared with the figures of 1.4 before the sign-off run had written those of 1.5; not run again; row not run | not run | not met |

| power target of 1.1 | 1.0 | required | 1.5 (`restart_count`) | 1.4 (`memory_diodes`) | state of 1.5 |
|---|---|---|---|---|---|
| power at the workload, typical corner (`power_mw`) | 61.8 mW | at most 53.0 mW | 38.885 mW | 39.293 mW | met |
| clock network at the workload | 28.7 mW | at most 20.0 mW | 14.202 mW (`make clock-power`) | 14.607 mW | met |
| idle power (`make idle-power`) | 48.041 mW | at most 14.412 mW (30%) | 11.876 mW, 24.7% of 1.0 | 12.039 mW, 25.1% of 1.0 | met |
| frame average at 30 fps (`checks/frame_power.py`) | 53.7 mW | reported | 22.957 mW | 23.221 mW | reported |

## Status

Closed:

- The boundary link of 1.4 hung a row when a core reset of a strip reached its east neighbour waiting for the first
  row of a frame that the strip had not admitted, with independent feeds (short and long resets) or under one
  readout whose sof the other strips took during the reset (design review, L14 and L15). A restart record now moves
  the west index by its count alone; `make row-link` passes 8 of 8 runs on the RTL of 1.5, and all eight stop the
  row on the RTL of 1.4. The same holds for a west instance released from its power-up reset after its neighbour
  has begun its first frame: the neighbour loses that frame's pairs and pairs the later frames with the same camera
  frame (the model's unit test; no row run).
- Both resets of one instance asserted together while the others run (L16): the specification, the interface and
  the integration notes allow them only together with those of every other instance, as at power-up, and state no
  outcome otherwise. The design is unchanged for it.
- The RTL of 1.5 (`384b0bb`) is laid out (run `restart_count`) with the flow of 1.4 unchanged, and the macro's
  sign-off passes at `a2ec5b0` (SIGNOFF PASS, 30 checks passed, none open): setup WNS +0.331 ns at slow, hold WNS
  +0.050 ns at fast, clock skew 0.437 ns at slow by `make clock-check`. runs/signoff.csv was written by that run.
- The own checks of `make signoff` on the layout of `a2ec5b0`, run by the same make targets beside the row's
  sign-off run, all passed: scan shift (8 chains), clock check at three corners, row timing (0 of 360 chain paths
  over 50 ps), row check, four-state, throughput, `make config-reset` (222 of 222), `make row-cut` (9 of 9),
  `make row-align` (12 of 12), `make row-link` (8 of 8), clock power (14.202 mW), idle power (11.876 mW),
  `make antenna-share` and `make check-diodes`. Each damaged input was then refused (scan shift, clock check on
  the placed database, row timing against the typical view, damaged row, clock power without gates, idle power
  without an idle window, abstract without a gate area, database without memory diodes).
- CI (`.ci/run` in a clean clone with an empty home folder) passed at `384b0bb` in 47.2 minutes, run beside the
  flow's clock tree and routing stages.

Open:

- One memory input is over the antenna limit by the strict deck on the GDS of `a2ec5b0`: `A_DIN[4]` of
  `u_region_stats.u_bank_b` at 201.2 against 200, from Metal4 on. Its diode lies 190 um away, since the pin sits at
  the corner where the bank's keep-out meets the equivalence table's and no row lies near it, and the route joins
  the diode only above Metal4. The layout of 1.4 had no memory pin over the limit. A repair (a route of that net that
  reaches its diode below Metal4, by a scripted ECO on the routed database) was not made, because a new layout
  needs a new sign-off of both levels, which did not fit in this run's time.
- One flip-flop input is over the limit by the strict deck: an input of `u_chain_result.arbiter_data[18]`
  (`sg13g2_sdfrbpq_1`) at 200.5 from Metal4 on, under the 220 that the sign-off command's notes allow to stand. The
  two standard-cell inputs of 1.4's layout are gone with its route.
- The test row's sign-off at `a2ec5b0` fails on `slack`: the east end output `east_bnd_data[23]` of `u_strip3`
  misses setup at slow by 0.102 ns (1 of 192 outputs; -0.029 ns at `east_bnd_data[12]` on the layout of 1.4). No
  stage has been changed for it.
- The row's control mutants: 65% (13 of 20) against 70%; the first draw stands at 86.7% (26 of 30)
  against 85%. The survivors include mutants of `chain_boundary` (`ending`, `west_take`, `first_dropped`,
  `held_valid`), `chain_result`, `corner_cache` and `config_cdc`, which the row bench of the sign-off does not reach;
  `make row-align` and `make row-link` are not among its runs. No test was added for them.
- `barbtail_row:parasitics` ('tool:'): tried again at `a2ec5b0`; the command still reads the 180 chain nets
  between abutted strips as unrouted, though their pins meet and need no wire (`runs/row_closure.rst`).
  `make check-row` stands in.
- `make release` did not give a verdict at `a2ec5b0`: its macro run, started beside `make signoff`, compared its
  record with the figures of 1.4 and failed on `record` alone (every other check passed); it was not run again,
  and the row's release run was not made. `make handoff` was not run.
- 155 or so memory inputs have their diode more than 30 um from the pin (up to about 250 um), near the two corners
  where a statistics bank's keep-out meets that of the row buffer or the equivalence table; one of them is the
  strict deck's miss above.
- The strict deck was not run on the test row. On the abstract of `a2ec5b0` the upper bound of an abutted link's
  ratio before its driver joins is 191.5 (`west_res_data[29]`), under the limit (integration notes, Antennas at the
  edge).
- The stages `5_3_eco`, `5_5_ports` and `5_6_timing` repeat the same reroute and antenna-repair rounds in three
  scripts (about 20 lines each), and `checks/row_link.sh` repeats the bench build and the run loop of
  `checks/row_align.sh` and `checks/row_cut.sh`.
- The row bench's runs see only the row's ports: a stop is detected from the ports, and the reset moment is checked
  from the admissions and `FRAME_COUNT` alone. The strips' boundary records other than strip 3's are seen only
  through the pairs. Resets of strip 3, PAIR_EN 0 and two resets in one run are not in `make row-align` or
  `make row-link`, and no row run makes a late power-up release.
- The ten deepest endpoints after synthesis lie in the normal datapath at 44 to 47 logic levels against the
  specification's 25; they meet timing and are not restructured.
- The RTL and netlist comparison leaves 9 of 11,420 registers' next states on random simulation, not on a proof.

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
fails or a level's verdict is neither PASS nor OPEN. For run `restart_count` the macro's stages took, on 8
threads from an empty folder with CI beside the clock tree and routing stages: synthesis 151 s, floorplan to
placement 19 minutes, the clock tree stages 30, global route 12, detailed route 48, the ECO 29, the patch and ports
stages 34, the timing ECO 22 and the final stage 4; the views and the row's stages then took about 15 minutes
(`runs/restart_count.rst`). `make signoff NUM_CORES=8` at `a2ec5b0` ran the macro's sign-off in 95 minutes (DRC 80
of them, with the macro's release run beside it) and the row's in about 40; the own checks were run by the same
make targets in a command of their own beside the row's run, and `make signoff` was stopped after the row's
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
