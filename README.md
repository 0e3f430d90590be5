# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the floorplan of the routed macro of run `closure_1_1` without its nets: the four 512 x 64 memories
upright against the west and east edges with the chain channel between them, the row buffer and the equivalence
table along the north edge, the chain pins in the channel on both edges, the depth input on the south edge and the
AHB and clock pins on the north edge. The clock nets are drawn in the specification's clock tree section.

## Releases

Release 1.0 is the design of commit `88bd52c` (RTL `a9166a0`), signed off as recorded in `runs/release_1_0.rst`
and buildable from that commit. Its figures are in the table under *Targets and results* below.

Release 1.1 lowers the power on the same footprint, pins and function and takes up the findings of the review of
1.0. It is in progress: the design changes are in (RTL frozen again at `c5e8089`), the macro has been rebuilt and
routed (run `closure_1_1`), its views are committed, and it meets the four power targets below; its whole
sign-off run still fails on two items, and the row on its views and the one-command run at its release commit are
still to come. The changes, with their causes and the trials behind them, are in
`runs/power_1_1.rst`:

- register groups of eight or more flip-flops that load on one enable are clock gated in synthesis, with their
  test enables on `scan_en`, and the read-data capture registers of the SRAMs load only after an access;
- the normal datapath's stages stop once no point has been offered for twice the pipeline depth, and the region
  grower's output slots load only on a decision;
- the clock tree uses `sg13g2_buf_4` leaves and no dummy loads, and the balancing judges each group by its whole
  subtree;
- the chain boundary's pair test works from registered head bounds, so its deepest endpoint has 26 logic levels
  at synthesis instead of 40 (`flow/logic_depth.tcl`);
- the core Metal5 straps lie between the rails and the grid stage checks them (`runs/grid_between_rails.rst`);
  the patch stage edits no supply shape;
- the abstract carries the pins' antenna areas, and the integration notes ask for repair with them;
- the tree stages leave no clock net over eight sinks.

| release 1.1 target | 1.0 | required | measured on 1.1 | state |
|---|---|---|---|---|
| power at the workload, typical corner (`power_mw`) | 61.8 mW (`closure`) | at most 53.0 mW | 38.2 mW | met |
| clock network at the workload | 28.7 mW (`closure`) | at most 20.0 mW | 13.8 mW (`checks/clock_power.py`) | met |
| idle power (`make idle-power`) | 48.041 mW (`idle_1_0`) | at most 14.412 mW (30%) | 11.415 mW, 23.8% of 1.0 | met |
| frame average at 30 fps (`checks/frame_power.py`) | 53.7 mW | reported | 22.4 mW | reported |

The 1.1 figures come from run `closure_1_1` (commit `a107385`, `runs/closure_1_1.rst`) and its whole sign-off
run (SIGNOFF FAIL on two items in `signoff/pending` and on the record of 1.0's figures, under *Status*). `runs/power_1_1.rst` takes both releases apart.

## RTL freeze

Release 1.1 reopened the freeze for the power and logic-depth changes above, and its RTL is frozen at commit
`c5e8089`. Release 1.0's RTL was frozen at commit `a9166a0`. Its last change registers the early start event of the integral builder
ahead of its 16-bit count, because the depth inputs reached that count in the same cycle and missed setup by
0.262 ns on the layout of the first freeze (`runs/frozen_partial.rst`). The change before it keeps the binary code
of one register in synthesis (`runs/first_signoff.rst`). Later RTL changes need a reason from a report, a review
or a failing test.

The outline was fixed at the first freeze: a core of 1546.08 x 2014.74 um (3.115 mm2) and a die of 1561.44 x
2029.86 um (3.170 mm2), 1.3 tall to 1 wide at 56.0% utilization of the synthesized cells and the six memories.
After scan, the clock tree and repair the cells and memories cover 68.8% of the core (run `closure`).

## Targets and results

This table is release 1.0's. The figures come from run `closure`, which rebuilt the macro from the frozen RTL through every stage with the flow
of commit `74ef1dd`, and from the whole sign-off run of that database. Timing is extracted, at the slow
(1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5% derates and the specification's uncertainties,
each corner in a session of its own. `runs/closure.rst` and `runs/clock_balance.rst` give the stages. The test
row's figures come from run `row_final`, the row built on the committed views of `closure` (`runs/row_feed.rst`).

| target | required | measured | run | state |
|---|---|---|---|---|
| sign-off of `barbtail` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, none open | `closure` | met |
| function | bit-exact against the reference model | macro bench 15 of 15 runs, gate-level simulation of the final netlist 22 of 22 items | `closure` | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | `checks/throughput.sh` | met |
| core clock `clk` | 8.51 ns at every corner, both modes | setup WNS `func` +0.008 ns slow, +2.119 typical, +2.789 fast; `shift` +6.026, +7.063, +7.641 | `closure` | met |
| hold | every corner, both modes | hold WNS `func` +0.177 ns slow, +0.103 typical, +0.037 fast; `shift` +0.177, +0.103, +0.037 | `closure` | met |
| fabric clock `hclk` | 20 ns | included above | `closure` | met |
| insertion delay | 2.0 to 2.7 ns at every port register of `clk`, slow corner | 2.339 to 2.623 ns (289 port registers) | `checks/clock_tree.tcl` | met |
| skew | at most 0.5 ns over the flip-flops | 0.362 ns at slow, 0.257 typical, 0.192 fast | `checks/clock_tree.tcl` | met |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.192 ns at slow, 0.761 typical, 0.517 fast | `checks/clock_tree.tcl` | met |
| clock balancing | structure, not padding | 265 balancing cells (2,404 um2), against 2,672 (24,240 um2) with the first pass's method on the same placement | `runs/clock_balance.rst` | met |
| outline | die at most 3,170,000 um2, 1.3 tall to 1 wide at 56% | 1561.44 x 2029.86 um (3,169,505 um2), 56.0% at floorplan | `closure` | met |
| size | about 32,000 placed cells | 57,097 logic cells and 11,313 flip-flops at synthesis, 80,831 placed cells without fill | `closure` | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router marker, no open or short after the patch stage | `closure` | met |
| DRC and LVS | clean, no waiver | no DRC violation with the kit's deck and its extra rule sets, LVS clean with the memories as the kit's black boxes | `closure` | met |
| antennas | none | no net over the ratio | `closure` | met |
| power grid | Metal5 and TopMetal1 | TopMetal1 straps and Metal5 straps in the core and over the memories | `runs/grid_metal5_core.rst` | met |
| static IR drop | 1.5% of the 2% in the macro | 0.07% on VDD (0.82 mV) and 0.05% on VSS, every TopMetal1 strap fed | `closure` | met |
| power | reported | 61.8 mW with the bench's workload at the typical corner, 28.7 mW of it in the clock network (69.0 and 35.9 mW in run `second_signoff`) | `closure` | reported |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 19 of 19 items, every port buffered | `closure` | met |
| RTL and netlist compared | every register | netlist against synthesis 6 of 6 proved; RTL 7 of 7 items, with 9 of 35,460 compare points resting on random simulation, not a proof | `closure` | met |
| scan | every chain flushes | 8 chains of 1499 (six), 1495 and 824 flip-flops flush in the routed netlist | `checks/scan_shift.sh` | met |
| four-state | no unknown control output after reset | passes at both levels | `checks/four_state.sh` | met |
| mutants | 26 of 30 and 14 of 20 (macro), 85% and 70% (row) | macro 90% of the draw and 90% of the control mutants, row 90% and 75% | `closure`, `row_final` | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 0 of 360 chain paths over 50 ps at slow (worst -0.026 ns in setup, +0.033 ns in hold) and at fast (-0.015, +0.019 ns) | `checks/row_timing.sh` on `closure` and `row_final` | met |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances of the closure macro abutted on a 6326.40 x 2113.02 um die, every east chain pin on its neighbour's west pin (`make check-row`, 12 of 12), routed with no violation, open or short, DRC 0, LVS clean; whole run SIGNOFF OPEN, 29 passed, open only on the parasitics of abutted nets (a fault of the command); setup WNS +0.023 ns at slow on `depth_ready[0]`, hold WNS +0.028 ns at fast | `row_final`, `make check-row` | requirement met, row open on a 'tool:' item |
| release check | `signoff run --release` at both levels | macro SIGNOFF PASS (31 passed); row SIGNOFF FAIL on the parasitics item alone, since nothing may be open at a release | `release_1_0` | macro met, row open on a 'tool:' item |

## Status

Release 1.0 of the macro is the design of commit `88bd52c` (RTL frozen at `a9166a0`, macro flow unchanged since
`74ef1dd`); later commits of that release changed documents and records only. `runs/release_1_0.rst` is its
record. The macro was signed off: the whole run of `signoff/barbtail.toml` on the database of run `closure` gave
SIGNOFF PASS with no pending item, its release run gave SIGNOFF PASS, and the project's own checks passed on the
same database. One `make signoff` from a clean checkout of `53d14e9` with the locked files beside it, on an idle
machine, exited 0 after 3 h 11 min with the macro at SIGNOFF PASS (31 passed) and the row at SIGNOFF OPEN on
`parasitics` alone; the project holds no log of that run beyond this account. The test row's whole run
(`row_final`) is SIGNOFF OPEN on the same 'tool:' item.

Release 1.1 is in progress (section *Releases*). The committed views in `views/` are those of run `closure_1_1`
(abstract with antenna areas, Liberty at three corners); the test row has not been rebuilt on them yet. The whole
sign-off run of `closure_1_1` (`signoff run signoff/barbtail.toml`, version 1.6d, 85 minutes) gave SIGNOFF FAIL
with 28 checks passed, among them `bench` (15 of 15), `gatesim` (22 of 22), `equiv` (6 of 6), `rtl` (7 of 7),
`slack` (39 of 39), `electrical` (19 of 19), `power`, `ir`, `routing`, `antenna`, `drc` (no violation, the kit's
extra rules included), `lvs` (12 of 12), `mutants` (90% and 90%), `coverage` and `goals` (power 38.2 mW against
53.0 mW), and three failed: `clocks` and `parasitics` (below, now in `signoff/pending`), and `record`, because
`runs/signoff.csv` still held 1.0's cell area and excepted endpoints, which a later `--record` run has rewritten.
Its timing: setup WNS `func` +0.178 ns slow, +2.366 typical, +2.947 fast; `shift` +7.224, +7.764, +8.056; hold WNS
`func` +0.179 ns slow, +0.102 typical, +0.032 fast; `shift` +0.179, +0.102, +0.048; clock skew 0.454 ns; IR drop
0.054% (0.65 mV); 77,813 placed cells, 67.1% of the core. The own checks passed on the same database:
`make clock-check` at three corners (slow: port registers 2.322 to 2.538 ns, skew 0.477 ns over the flip-flops,
memory lead 1.164 ns), `make scan-shift` through all eight chains, `make four-state`, `make throughput` (5.99,
4.18, 3.94), `make clock-power` (13.771 mW) and the idle power with the frame average (`make idle-power`).

Open:

- `barbtail:clocks`: the clock slew at the typical corner is 189 ps against 150 ps at 4 of 11,361 clock pins
  (`u_region_grower.eq_write_data[0]` and three more, run `closure_1_1`). They hang on a balancing `sg13g2_buf_2`
  that the balancing stage put ahead of several flip-flop pins at once; such a delay needs a stronger cell.
- `barbtail:parasitics`: one of 77,747 nets (`net23671`) is extracted with one pin on a piece of wire that does
  not join the rest, while the routing check and LVS find it connected (run `closure_1_1`). The net needs a
  reroute in the ECO, or the cause lies in the extraction.
- Release 1.1: the two items above, the row on the 1.1 views, and one `make signoff` at the release commit
  followed by `make release` and `make handoff` (`runs/release_1_1.rst`).
- The antenna figures of the integration notes come from the committed abstract of 1.1 (`make antenna-share`). By
  their upper bound, which takes every inside layer as joined at once, four AHB data inputs exceed the kit's ratio
  of 200 with their inside wire alone once the top inside layer joins the pin, and rely on the diode that the
  integration notes ask the chip to place beside them; and the receiving gate of the abutted link
  `west_res_data[24]` sees up to 201.5 before the driver joins (157 on 1.0's abstract). No stricter antenna deck
  was run on the row's GDS to read the real ratios.
- `barbtail_row:parasitics` ('tool:'): the command reads the 180 chain nets between abutted strips as unrouted,
  though their pins meet and need no wire (`runs/row_closure.rst` quotes one). Run again with version 1.6d of the
  command, with the same result. `make check-row` stands in (12 of 12). The row's release run fails on this item
  alone.
- The ten deepest endpoints of the macro after synthesis lie in the normal datapath's kernel sums, at 43 to 46
  logic levels against the specification's 25 (`flow/logic_depth.tcl`); they met timing in 1.0 and are not
  restructured in 1.1.
- The router's antenna repair hangs diodes on clock nets of the upper tree: in `closure_1_1`,
  `clknet_1_1_0_clk_large_gates` drives five clock loads and four diodes, which the fanout limit of eight counts.
  The ECO leaves them to the sign-off's electrical check.
- The macro bench starts its reset as the row bench did before it was fixed; its gate-level runs pass, but it was
  not checked from random starts beyond the sign-off command's own.
- The weakness that the boundary link carries no frame identity (doc/spec.rst), and a restart record that
  reaches the first frame after reset while it waits for its first row, which the RTL counts as a lost link
  and the functional model cannot place in time.
- The release run's DRC notes that the kit's extra rules were not run, "this is a release of over 10,000 cells";
  the whole run of `closure` ran them with no violation. No stricter antenna deck was run on the row's
  GDS.
- The RTL and netlist comparison of 1.0 (`rtl`, 7 of 7 items) proved 11,326 of 11,335 registers' next states; 9 of
  35,460 compare points (`u_region_grower.map_roots[18]` and eight more) rest on 64 random runs of 20,000 cycles,
  not on a proof. The netlist against the synthesized netlist (`equiv`, 6 of 6) is proved in full.

## Building and testing

The project needs the installed tools of this machine: the sign-off command `signoff` (it judges every check of
the design), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with its built-in `read_slang`, Verilator,
Icarus Verilog 13, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, with Python 3 and `pytest` (installed by the
CI script). The layout picture also needs ImageMagick (Debian package `imagemagick`).

The test command is `make test`, which runs `.ci/run`:

- the reference model's unit tests, and the regeneration of every case in `tests/cases/`, which must leave them
  unchanged;
- `signoff run --only lock,design,bench` at both levels, and coverage and mutants of the macro;
- the project's own checks: a four-state simulation of both levels in Icarus and the throughput at 6, 8 and 12
  multipliers (`checks/`);
- the flow of `barbtail` from synthesis through global placement, whose stage scripts fail on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed macro and on the row's netlist, the floorplan and scan check, and the scan
  shift through every chain of the placed netlist, each also run on a damaged copy that it must refuse.

`make signoff` rebuilds both levels from the checkout through their GDS and views, runs `signoff` whole on
`signoff/barbtail.toml` and `signoff/barbtail_row.toml`, and then the project's own checks: the scan shift,
the clock figures at three corners (`make clock-check`), the flat row timing (`make row-timing`), the
four-state simulation and the throughput, the row check, the clock network's power against its 20 mW
(`make clock-power`) and the idle power and frame average (`make idle-power`), with the damaged inputs that each
must refuse. From
a clean checkout of commit `9908764` the macro's stages took, on 8 threads: synthesis 2 minutes, floorplan to
placement 18, the clock tree stages 22, global route 11, detailed route 64, the ECO 45, the patch and final
stages 6, then the views and the row; the macro's sign-off run took 85 minutes and the row's about 50, and the
whole command 6 h 0 min (21644 s) beside other runs. `make release` then runs the command's release bars at both levels on what `make signoff` built.

## Hand-off

`make handoff` gathers the hand-off views of the built macro under `build/handoff/` (GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF at each corner, the SDC of both modes, the specification, the interface and
integration notes and the reference model) with a `MANIFEST.sha256` of every file. It reuses what `make signoff`
built and rebuilds whatever is out of date. The abstract and the three Liberty views of the signed-off database
are also committed in `views/` by `make commit-views`, the test row reads them from there, and every sign-off run
of the macro compares them with the ones it rebuilds (`[[rebuilt]]` in `signoff/barbtail.toml`). The chip's
integration is described in [doc/integration.rst](doc/integration.rst).

Each physical stage saves its database under `build/barbtail/` (`make synth`, `floorplan`, `global-place`,
`place`, `clock-tree`, `route`, `final`, `gds`, `views`) and reruns only when the content of its inputs changes.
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
