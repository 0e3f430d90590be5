# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the floorplan of the routed macro of release 1.6 (run `second_reset`, layout at commit `f2e508a`) without its nets: the four
512 x 64 memories upright against the west and east edges with the chain channel between them, the row buffer and
the equivalence table along the north edge, the chain pins in the channel on both edges, the depth input on the
south edge and the AHB and clock pins on the north edge. The clock nets are drawn in the specification's clock tree
section.

## Releases

Release 1.6 (commit `f2e508a`, run `second_reset`, `runs/second_reset.rst`) is not signed off. Its macro fails on
the clock slew at two flip-flops, and its test row, whose own checks all pass, fails on that verdict alone. Release
1.3 (commit `1c31839`, run `cut_mend`) is the last design signed off at both levels. The macros of 1.4 (`7accc64`)
and 1.5 (`a2ec5b0`) passed their sign-off and their test rows did not. Releases 1.2 (`f2b9403`), 1.1 (`88ff2d7`)
and 1.0 (`88bd52c`) stay buildable from their commits with their records in `runs/`.

Release 1.4 replaced the cut record of 1.3 in the boundary link by a frame index: every instance counts the sof
pixels that it takes in an index that only power-up clears, the link keeps the west's index and its own count of
first-row records sent through a core reset, and the restart record carries the number of frames that the reset
dropped (specification, sections Boundary link, Frame index and Restart rules). `make row-align` holds twelve row
runs of the cases that hung 1.3. Run `memory_diodes` (`runs/memory_diodes.rst`) laid out its RTL (`c6e22ce`) at
`7accc64`, with an antenna diode beside every memory input and every gate that a memory drives (specification,
section Antenna diodes at the memories) and a timing ECO stage on the extracted layout.

Release 1.5 mended the link of 1.4 (design review, L14 to L16): a restart record moves the west index by its count
alone, in whatever state it arrives, and both resets of one instance may be asserted together only with those of
every other instance. `make row-link` holds eight row runs of those cases (run `restart_count`,
`runs/restart_count.rst`).

Release 1.6 mends the count of the restart record (design review, L17). A restart record counts only the frames
that no first-row record and no earlier restart record has reported east, so a second core reset of one instance
no longer makes its east neighbour skip a frame or stop a shared readout. `make row-restart` holds the macro and
row runs of the case; the eleven restart runs fail on the RTL of 1.5 and pass on that of 1.6. The macro's flow
also holds the chain outputs and `depth_ready` to the budget that a row counts from its own clock pin
(`constraints/barbtail_flow.sdc`, specification, Timing budgets), so the test row's east end outputs, which missed
setup on 1.4 and 1.5, now meet it.

The picture, the committed views in `views/` and the antenna figures of the integration notes are those of the
layout of `f2e508a`. The ports stage (`flow/barbtail/ports.tcl`) buffers the long wires of chain outputs whose
registers lie far from their pins. The reroute stage of 1.1 (`flow/barbtail/reroute.tcl`) stays in the tree for
the netlist of 1.1 and runs at `88ff2d7`; later builds do not call it.

## RTL freeze

Release 1.6 changes the RTL of 1.5 (`384b0bb`) in `chain_boundary.sv` alone, for the failing `make row-restart`
runs, and its RTL is frozen at commit `e483ed9`, the RTL of run `second_reset`.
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

The 1.6 figures come from run `second_reset`, `make signoff` at `f2e508a` (`runs/second_reset.rst`), and the
1.5 figures from run `restart_count`, `make signoff` at `a2ec5b0` (`runs/restart_count.rst`). Timing is extracted,
at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5% derates and the specification's
uncertainties, each corner in a session of its own.

| target | required | 1.6 (`second_reset`) | 1.5 (`restart_count`) | state of 1.6 |
|---|---|---|---|---|
| sign-off of `barbtail` | SIGNOFF PASS | SIGNOFF FAIL, 29 checks passed, failed on `clocks` alone (the record was written by this run) | SIGNOFF PASS, 30 passed | not met: the clock slew of two flip-flops |
| function | bit-exact against the reference model | macro bench 16 of 16 items, gate-level simulation 24 of 24; row bench 12 of 12 runs (gate-level simulation 24 of 24); `make row-cut` 9 of 9, `make row-align` 12 of 12, `make row-link` 8 of 8, `make row-restart` 12 of 12 | macro bench 16 of 16, row bench 16 of 16, `make row-cut` 9 of 9, `make row-align` 12 of 12, `make row-link` 8 of 8 | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | 5.99, 4.18, 3.94 | met |
| core clock `clk` | 8.51 ns at every corner, both modes | setup WNS `func` +0.200 ns slow, +1.988 typical, +2.722 fast; `shift` +7.202, +7.740, +8.043 | `func` +0.331, +2.155, +2.803; `shift` +7.262, +7.784, +8.062 | met |
| hold | every corner, both modes | hold WNS `func` +0.108 ns slow, +0.101 typical, +0.046 fast; `shift` +0.108, +0.101, +0.046 | `func` +0.200, +0.110, +0.050 | met |
| fabric clock `hclk` | 20 ns | included above | included | met |
| insertion delay | 2.0 to 2.7 ns at every port register of `clk`, slow corner | 2.263 to 2.556 ns (229 port registers, `make clock-check`) | 2.419 to 2.650 ns | met |
| skew | at most 0.5 ns over the flip-flops | 0.444 ns at slow by `make clock-check` (2.259 to 2.703 ns), 0.308 typical, 0.221 fast | 0.437 ns at slow | met |
| clock slew | at most 150 ps at the clock pins | 204.75 ps at typical at two flip-flops (`u_normal_datapath.cls_valid` and one more) on one balancing buffer's net, 1,070 um long | at most 99.5 ps | not met |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.114 ns at slow, 0.716 typical, 0.488 fast | 1.247, 0.793, 0.536 | met |
| outline | die at most 3,170,000 um2, 1.3 tall to 1 wide at 56% | 1561.44 x 2029.86 um (3,169,505 um2), unchanged | the same | met |
| size | about 32,000 placed cells | 55,780 cells at synthesis without buffers and ties (the sign-off's count), 1,414,100 um2 of placed cells | 56,129 logic cells and 11,398 flip-flops at synthesis, 80,929 placed cells without fill | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router marker, no open or short | the same | met |
| DRC and LVS | clean, no waiver | no DRC violation with the kit's deck and its extra rule sets (2,886 s), LVS 12 of 12 with the memories as the kit's black boxes | no DRC violation, LVS 12 of 12 | met |
| antennas | none | no net over the ratio by OpenROAD's check and the sign-off; by the strict deck one memory input at 200.9 (beside `A_DIN[3]` of `u_region_stats.u_bank_b`) and one standard-cell input at 200.2 (`_179001_`, `sg13g2_nand2_1`) | strict deck 201.2 at a memory input, 200.5 at a flip-flop input | met by the sign-off's checks; by the strict deck two inputs over 200, each below its figure of 1.5 |
| static IR drop and power | 1.5% of the 2% in the macro | 0.070% on VDD (0.841 mV), 0.036% on VSS; power 38.456 mW | 0.063%, 38.885 mW | met |
| power grid | Metal5 and TopMetal1 | TopMetal1 straps, Metal5 straps between the rails and over the memories | the same | met |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 19 of 19 items of the electrical check | 19 of 19 | met |
| RTL and netlist compared | every register | netlist against synthesis 6 of 6 proved; RTL 7 of 7 items, with 9 of 35,739 compare points resting on random simulation, not a proof | the same, 9 of 35,715 | met |
| scan | every chain flushes | 8 chains of 1512 (six), 1509 and 825 flip-flops flush in the final netlist | the same | met |
| four-state | no unknown control output after reset | passes at both levels | passes | met |
| configuration crossing through a fabric reset | the core keeps its set | `make config-reset` 222 of 222 trials | 222 of 222 | met |
| mutants | 26 of 30 and 14 of 20 (macro), 85% and 70% (row) | macro 90% and 95% (27 of 30, 19 of 20); row 86.7% and 70% (26 of 30, 14 of 20) | macro 90% and 95%, row 86.7% and 65% | met |
| coverage | line and branch | 98.7% of lines, 97.9% of branches | 98.8%, 97.9% | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 0 of 360 chain paths over 50 ps at slow (worst -0.037 ns in setup, +0.043 ns in hold) and at fast (-0.019, +0.020 ns) | 0 of 360 over 50 ps | met |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances on a 6326.40 x 2113.02 um die, `make check-row` 0 failed, routed with no violation, DRC 0, LVS 10 of 10; setup WNS +0.195 ns at slow (output setup +0.237 ns at `east_bnd_data[19]` of `u_strip3`), hold WNS +0.073 ns at fast; SIGNOFF FAIL, 27 passed, failed on `levels` alone (the macro's verdict), open on the parasitics of abutted nets (a fault of the command) | SIGNOFF FAIL, 26 passed; setup WNS -0.102 ns at slow | met at the row's own checks; not signed off while the macro fails |
| release check | `signoff run --release` at both levels | not run: the macro's sign-off fails | not run to a verdict | not met |

| power target of 1.1 | 1.0 | required | 1.6 (`second_reset`) | 1.5 (`restart_count`) | state of 1.6 |
|---|---|---|---|---|---|
| power at the workload, typical corner (`power_mw`) | 61.8 mW | at most 53.0 mW | 38.456 mW | 38.885 mW | met |
| clock network at the workload | 28.7 mW | at most 20.0 mW | 13.821 mW (`make clock-power`) | 14.202 mW | met |
| idle power (`make idle-power`) | 48.041 mW | at most 14.412 mW (30%) | 11.612 mW, 24.2% of 1.0 | 11.876 mW | met |
| frame average at 30 fps (`checks/frame_power.py`) | 53.7 mW | reported | 22.626 mW | 22.957 mW | reported |

## Status

Closed:

- A second core reset of one instance sent a restart record that counted again a frame which its first restart
  record had reported, so the east neighbour paired later frames one apart and a shared readout stopped (design
  review, L17). The sending side now adds each restart record's count to the frames it has reported.
  `make row-restart` passes 12 of 12 runs on the RTL of 1.6, and its eleven restart runs fail on the RTL of 1.5.
- The test row's east end outputs: the macro's flow holds its chain outputs and `depth_ready` to their budgets
  counted from the clock edge, with 0.8 ns for a row's feed, port buffer and margin, so its slowest chain output
  leaves 4.117 ns after the clock at slow (4.479 ns on 1.5). The row's output setup at slow is +0.237 ns (at `east_bnd_data[19]` of `u_strip3`) against -0.102 ns on 1.5, with its constraints and limits unchanged.
- The row's control mutants: the row bench's run `west_restart`, in which the bench sends strip 0 a restart record
  with a count of 1, catches the mutant that took a west record as a restart record in any state. The sign-off at `f2e508a` gives 70% (14 of 20) against 65% on 1.5, and the first draw 86.7% (26 of 30).
- The strict antenna deck on the GDS of `f2e508a` (`make antenna-strict`) reads no ratio above those of 1.5: 200.9
  at a memory input and 200.2 at a standard-cell input.
- CI (`.ci/run` in a clean clone with an empty home folder) passed at `2d7a28f` in 29.1 minutes.

Open:

- The macro's sign-off at `f2e508a` fails on the clock slew at the typical corner: two flip-flops see 204.75 ps
  against 150 ps. A balancing delay buffer of the clock tree stage (`clk_delay_8828825`, `sg13g2_buf_4`) stands
  beside `u_chain_result.arbiter_valid` and also clocks `u_normal_datapath.cls_valid` 1,070 um away, because both
  hung directly on one upper buffer of the tree and the stage puts a group's delay beside its first flip-flop. A
  repair (a scripted ECO on the routed database that gives the far flip-flop a buffer of its own beside it, or a
  balancing stage that places each delay at the centre of its group) was not made in this run. Release 1.6 is
  therefore not signed off, and the last macro that passed its sign-off is that of `a2ec5b0` (RTL `384b0bb`).
- `make release` and `make handoff` were not run at `f2e508a`.
- The test row's sign-off at `f2e508a` fails on `levels` alone, which reads the macro's verdict; every other check of the row passes but its 'tool:' item.
- `barbtail_row:parasitics` ('tool:'): the command reads the 180 chain nets between abutted strips as unrouted,
  though their pins meet and need no wire (`runs/row_closure.rst`). `make check-row` stands in.
- The sign-off takes at most twelve runs of a bench. The row's list holds `west_restart` in place of
  `reset +strip=0`, which `make row-restart` runs, so the row's gate-level simulation no longer runs it. The
  macro's `second_reset` runs in `make row-restart` alone for the same reason.
- On the abstract of `f2e508a` the upper bound of an abutted link's antenna ratio before its driver joins is 224.2
  (`west_res_data[21]`), over the limit of 200, against 191.5 on that of `a2ec5b0` (integration notes, Antennas at
  the edge). The bound counts every inside layer of both instances as joined at once. The strict deck on the row's GDS of `f2e508a` found no gate of an abutted link over 200; on the row's own level it found one input over 200, a hold delay cell on `ahb_hwdata[122]` at 202.1 from Metal5 on, under the 220 that the sign-off command's notes allow to stand.
- 155 or so memory inputs have their diode more than 30 um from the pin (up to about 250 um), near the two corners
  where a statistics bank's keep-out meets that of the row buffer or the equivalence table; one of them is the
  strict deck's figure above.
- The stages `5_3_eco`, `5_5_ports` and `5_6_timing` repeat the same reroute and antenna-repair rounds in three
  scripts (about 20 lines each), and `checks/row_link.sh` and `checks/row_restart.sh` repeat the bench build and
  the run loop of `checks/row_align.sh` and `checks/row_cut.sh`.
- The row bench's runs see only the row's ports: a stop is detected from the ports, and the reset moment is checked
  from the admissions and `FRAME_COUNT` alone. The second restart record of `repeat_reset` is checked through the
  neighbour's pairs and `LOST_LINKS`, not read. Resets of strip 3, PAIR_EN 0 and two resets inside frames are not
  in the row runs, and no row run makes a late power-up release.
- The ten deepest endpoints after synthesis lie in the normal datapath at 44 to 47 logic levels against the
  specification's 25; they meet timing and are not restructured.
- The RTL and netlist comparison leaves 9 registers' next states on random simulation, not on a proof.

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
  independent feeds (`make row-align`), its eight resets while the east neighbour waits for a first row
  (`make row-link`) and the second core resets of the macro and row benches (`make row-restart`);
- the flow of `barbtail` from synthesis through global placement, whose stage scripts fail on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed macro and on the row's netlist, the floorplan and scan check, and the scan
  shift through every chain of the placed netlist, each also run on a damaged copy that it must refuse.

`make signoff` rebuilds both levels from the checkout through their GDS and views, runs `signoff` whole on
`signoff/barbtail.toml` and `signoff/barbtail_row.toml`, and then the project's own checks: the scan shift,
the clock figures at three corners (`make clock-check`), the flat row timing (`make row-timing`), the
four-state simulation, the throughput, the configuration reset simulation, the cut, align, link and restart runs, the row check, the clock
network's power against its 20 mW (`make clock-power`), the idle power and frame average (`make idle-power`) and
the inside antenna shares of the committed abstract (`make antenna-share`) and the memory diodes
(`make check-diodes`), with the damaged inputs that each must refuse. It exits non-zero when a check
fails or a level's verdict is neither PASS nor OPEN. For run `second_reset` the macro's stages took, on 8
threads from the floorplan with CI beside the placement stages: floorplan to placement 10 minutes, the clock tree
stages 15, global route 6, detailed route 34, the ECO 25, the patch and ports stages 12, the timing ECO 27 and the
final stage 3; the views and the row's stages then took about 15 minutes (`runs/second_reset.rst`).
`make signoff NUM_CORES=8` at `f2e508a` ran the macro's sign-off in 51 minutes (DRC 48 of them) and the row's in
28 minutes; the own checks were run by the same make targets in a command of their own beside them, and
`make clock-power` once more after the macro's report had been written, since it reads that report.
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
