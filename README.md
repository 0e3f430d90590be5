# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the floorplan of the routed macro of release 1.1 (run `release_1_1`) without its nets: the four
512 x 64 memories upright against the west and east edges with the chain channel between them, the row buffer and
the equivalence table along the north edge, the chain pins in the channel on both edges, the depth input on the
south edge and the AHB and clock pins on the north edge. The clock nets are drawn in the specification's clock tree
section.

## Releases

Release 1.1 is the design of commit `88ff2d7` (RTL frozen at `c5e8089`): the macro and views of `35216db`, with
the sign-off record of the release databases. `make signoff` at `88ff2d7` (run `release_1_1`,
`runs/release_1_1.rst`) gave SIGNOFF PASS for the macro and SIGNOFF OPEN for the test row on its 'tool:' item
alone; later commits change documents and records only. Release 1.0 is the design of commit `88bd52c` (RTL
`a9166a0`), recorded in `runs/release_1_0.rst` and buildable from that commit; its figures stand beside 1.1's
under *Targets and results*.

Release 1.1 lowers the power on the same footprint, pins and function and takes up the findings of the review of
1.0. The changes, with their causes and the trials behind them, are in `runs/power_1_1.rst`, `runs/closure_1_1.rst`
and `runs/rebuild_1_1.rst`:

- register groups of eight or more flip-flops that load on one enable are clock gated in synthesis, with their
  test enables on `scan_en`, and the read-data capture registers of the SRAMs load only after an access;
- the normal datapath's stages stop once no point has been offered for twice the pipeline depth, and the region
  grower's output slots load only on a decision;
- the clock tree uses `sg13g2_buf_4` leaves and no dummy loads, the balancing judges each group by its whole
  subtree, and a balancing delay ahead of several flip-flop pins ends in a `buf_4`;
- the chain boundary's pair test works from registered head bounds, so its deepest endpoint has 26 logic levels
  at synthesis instead of 40 (`flow/logic_depth.tcl`);
- the core Metal5 straps lie between the rails and the grid stage checks them (`runs/grid_between_rails.rst`);
  the patch stage edits no supply shape;
- the abstract carries the pins' antenna areas, and the integration notes ask for repair with them
  (`make antenna-share`);
- the tree stages leave no clock net over eight sinks;
- a reroute stage after the patch routes `net23671` again on its own, because the sign-off's extraction split the
  router's wire at one pin (`runs/rebuild_1_1.rst`).

| release 1.1 target | 1.0 | required | measured on 1.1 (`release_1_1`) | state |
|---|---|---|---|---|
| power at the workload, typical corner (`power_mw`) | 61.8 mW (`closure`) | at most 53.0 mW | 38.279 mW | met |
| clock network at the workload | 28.7 mW (`closure`) | at most 20.0 mW | 13.808 mW (`make clock-power`) | met |
| idle power (`make idle-power`) | 48.041 mW (`idle_1_0`) | at most 14.412 mW (30%) | 11.444 mW, 23.8% of 1.0 | met |
| frame average at 30 fps (`checks/frame_power.py`) | 53.7 mW | reported | 22.454 mW | reported |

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

The 1.1 figures come from run `release_1_1`: the release databases (`runs/rebuild_1_1.rst`, reroute stage of
`4f63b90`) and `make signoff` at `35216db` and at `88ff2d7`, which gave the same figures (`runs/release_1_1.rst`). The 1.0 figures come from run `closure`, the
macro of release 1.0 built with the flow of `74ef1dd`, and from its whole sign-off run. Timing is extracted, at the
slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5% derates and the specification's
uncertainties, each corner in a session of its own. The test row's 1.0 figures come from run `row_final`.

| target | required | 1.1 (`release_1_1`) | 1.0 (`closure`) | state of 1.1 |
|---|---|---|---|---|
| sign-off of `barbtail` | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, none open | SIGNOFF PASS, 29 passed | met |
| function | bit-exact against the reference model | macro bench 15 of 15 runs, gate-level simulation of the final netlist 22 of 22 items | 15 of 15, 22 of 22 | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | the same | met |
| core clock `clk` | 8.51 ns at every corner, both modes | setup WNS `func` +0.021 ns slow, +2.362 typical, +2.945 fast; `shift` +7.354, +7.841, +8.094 | `func` +0.008, +2.119, +2.789; `shift` +6.026, +7.063, +7.641 | met |
| hold | every corner, both modes | hold WNS `func` +0.187 ns slow, +0.103 typical, +0.025 fast; `shift` +0.187, +0.103, +0.049 | `func` +0.177, +0.103, +0.037; `shift` the same | met |
| fabric clock `hclk` | 20 ns | included above | included | met |
| insertion delay | 2.0 to 2.7 ns at every port register of `clk`, slow corner | 2.339 to 2.553 ns (202 port registers) | 2.339 to 2.623 ns (289) | met |
| skew | at most 0.5 ns over the flip-flops | 0.462 ns at slow, 0.319 typical, 0.235 fast (sign-off's figure 0.440 ns) | 0.362, 0.257, 0.192 | met |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.177 ns at slow, 0.755 typical, 0.513 fast | 1.192, 0.761, 0.517 | met |
| outline | die at most 3,170,000 um2, 1.3 tall to 1 wide at 56% | 1561.44 x 2029.86 um (3,169,505 um2), unchanged | the same | met |
| size | about 32,000 placed cells | 55,047 logic cells and 11,361 flip-flops at synthesis, 77,802 placed cells without fill, 1,393,289 um2 (67.0% of the core) | 57,097 and 11,313; 80,831 placed, 1,454,374 um2 (69.0%) | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router marker, no open or short | the same | met |
| DRC and LVS | clean, no waiver | no DRC violation with the kit's deck and its extra rule sets, LVS 12 of 12 with the memories as the kit's black boxes | the same | met |
| antennas | none | no net over the ratio by OpenROAD's check and the kit's deck; the strict deck finds six gate inputs inside the macro over it (*Status*) | no net over the ratio; strict deck not run | met by the sign-off's checks |
| power grid | Metal5 and TopMetal1 | TopMetal1 straps, Metal5 straps between the rails and over the memories | Metal5 over the rails, mended after routing | met |
| static IR drop | 1.5% of the 2% in the macro | 0.055% on VDD (0.655 mV) and 0.04% on VSS | 0.07% (0.82 mV) | met |
| power | 53.0 mW at most (release goal) | 38.3 mW at the workload, typical corner; 13.8 mW in the clock network | 61.8 mW, 28.7 mW | met |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 19 of 19 items, clock slew at most 105 ps | 19 of 19 | met |
| RTL and netlist compared | every register | netlist against synthesis 6 of 6 proved; RTL 7 of 7 items, with 9 of 35,604 compare points resting on random simulation, not a proof | 6 of 6; 7 of 7 with 9 of 35,460 on simulation | met |
| scan | every chain flushes | 8 chains of 1506 (six), 1501 and 824 flip-flops flush in the routed netlist | 1499 (six), 1495, 824 | met |
| four-state | no unknown control output after reset | passes at both levels | passes | met |
| mutants | 26 of 30 and 14 of 20 (macro), 85% and 70% (row) | macro 90% and 90%, row 90% and 75% | the same | met |
| coverage | line and branch | 98.5% of lines, 98.0% of branches | passed | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 0 of 360 chain paths over 50 ps at slow (worst -0.041 ns in setup, +0.048 ns in hold) and at fast (-0.022, +0.020 ns) | 0 of 360 | met |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances on a 6326.40 x 2113.02 um die, `make check-row` 12 of 12, routed with no violation, DRC 0, LVS 10 of 10; setup WNS +0.023 ns at slow, hold WNS +0.098 ns at fast; SIGNOFF OPEN, 29 passed, open only on the parasitics of abutted nets (a fault of the command) | `row_final`: the same verdict | requirement met, row open on a 'tool:' item |
| release check | `signoff run --release` at both levels | macro SIGNOFF PASS (31 passed); row SIGNOFF FAIL on the parasitics item alone | the same | macro met, row open on a 'tool:' item |

## Status

Closed:

- Release 1.1 of the macro is signed off. The whole run of `signoff/barbtail.toml` in `make signoff` at `88ff2d7`
  gave SIGNOFF PASS with 31 checks passed and no pending item (`rebuilt`, `lock`, `drc` with the kit's extra rules,
  `lvs`, `record` and `goals` among them), its release run gave SIGNOFF PASS, and every own check passed on the
  same databases (`runs/release_1_1.rst`). The four power targets of 1.1 are met (*Releases*).
- The test row, rebuilt on the views of 1.1, is SIGNOFF OPEN in the same `make signoff`, with 29 checks passed and
  only the 'tool:' item below open; `make check-row` (12 of 12) and the flat row timing pass.
- The clock slew of `closure_1_1` (189 ps at four pins behind a balancing `buf_2`) is gone: such delays now end in
  a `buf_4`, and the clock slew is at most 105 ps. The split extraction of `net23671` is mended by the reroute
  stage (`runs/rebuild_1_1.rst`).
- The findings of the review of 1.0 have their changes and runs in `doc/design_review.rst`.
- Release 1.0 (`88bd52c`, `runs/release_1_0.rst`) stays signed off and buildable from its commit.

Open:

- At `35216db` the row gave SIGNOFF FAIL on `record` beside its 'tool:' item, because `runs/signoff.csv` held the
  row's figures of 1.0; they were recorded from the release databases at `88ff2d7`.
- `barbtail_row:parasitics` ('tool:'): the command reads the 180 chain nets between abutted strips as unrouted,
  though their pins meet and need no wire (`runs/row_closure.rst` quotes one). Run again with version 1.6d of the
  command on the row of 1.1, with the same result. `make check-row` stands in (12 of 12). The row's release run
  fails on this item alone.
- Antennas by a stricter reading: the strict copy of the kit's antenna deck (`make antenna-strict`), which lets a
  diffusion protect a gate only from the layer where it joins, finds on the row's GDS six gate inputs inside the
  macro at cumulative ratios of 200.6 to 245.5 against 200 (five input pins of the SRAMs and one `a22oi` input,
  on nets whose driver joins only through a higher metal) and four on the row's own level at 200.4 to 203.2. The
  sign-off's DRC, the kit's deck and OpenROAD's check pass them. They need a diode at each such gate, which the
  flow does not place yet. No abutted chain link is among them.
- By the upper bound of `make antenna-share`, `ahb_hwdata[0]` exceeds the ratio of 200 with the macro's inside wire
  alone (295.7) once the top inside layer joins the pin, and relies on the diode that the integration notes ask
  the chip to place beside it.
- The ten deepest endpoints of the macro after synthesis lie in the normal datapath's kernel sums, at 44 to 47
  logic levels against the specification's 25 (`flow/logic_depth.tcl`); they met timing in 1.0 and 1.1 and are
  not restructured.
- The setup margin of 1.1 at slow is +0.021 ns, at an SRAM address pin of the equivalence table, against +0.178 ns
  in `closure_1_1`; the difference between flat timing and the views reaches +0.048 ns in hold on one chain path,
  against the 50 ps allowed.
- The router's antenna repair can hang diodes on clock nets of the upper tree; the ECO reports such nets and
  leaves them to the sign-off's electrical check, which passed.
- The macro bench starts its reset as the row bench did before it was fixed; its gate-level runs pass, but it was
  not checked from random starts beyond the sign-off command's own.
- The weakness that the boundary link carries no frame identity (doc/spec.rst), and a restart record that
  reaches the first frame after reset while it waits for its first row, which the RTL counts as a lost link
  and the functional model cannot place in time.
- The release run's DRC notes that the kit's extra rules were not run, "this is a release of over 10,000 cells";
  the whole run of `make signoff` ran them with no violation.
- The RTL and netlist comparison (`rtl`, 7 of 7 items) leaves 9 of 35,604 compare points
  (`u_region_grower.map_roots[18]` and eight more) on 20,000 random cycles, not on a proof. The netlist against
  the synthesized netlist (`equiv`, 6 of 6) is proved in full.
- `make signoff` at the release commit did not rebuild the macro from an empty build folder: its stages were built
  by `make signoff` at `72c5aab` and `4f63b90` in the same clone, whose stage inputs equal the release's, and were
  found current by their content stamps (`runs/release_1_1.rst`).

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
(`make clock-power`), the idle power and frame average (`make idle-power`) and the inside antenna shares of the
committed abstract (`make antenna-share`), with the damaged inputs that each must refuse. For release 1.1 the
macro's stages took, on 8 threads: synthesis 1.5 minutes, floorplan to placement 9, the clock tree stages 16,
global route 5, detailed route 28, the ECO 20, the patch, reroute and final stages 12 (`runs/release_1_1.rst`).
With those stages current, `make signoff NUM_CORES=14` at `35216db` took 1 h 59 min (7153 s): the row's stages
9 minutes, the macro's sign-off run 49, the row's 26 and the own checks 35; at `88ff2d7`, with the row current as
well, 1 h 39 min (5912 s). `make release` then runs the command's
release bars at both levels on what `make signoff` built. `make antenna-strict` runs the strict copy of the kit's
antenna deck on the row's GDS (29 minutes), outside `make signoff`.

## Hand-off

`make handoff` gathers the hand-off views of the built macro under `build/handoff/` (GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF at each corner, the SDC of both modes, the specification, the interface and
integration notes and the reference model) with a `MANIFEST.sha256` of every file. It reuses what `make signoff`
built and rebuilds whatever is out of date. The abstract and the three Liberty views of the signed-off database
are also committed in `views/` by `make commit-views`, the test row reads them from there, and every sign-off run
of the macro compares them with the ones it rebuilds (`[[rebuilt]]` in `signoff/barbtail.toml`). The manifest of
release 1.1's hand-off is in `runs/release_1_1.rst`. The chip's integration is described in
[doc/integration.rst](doc/integration.rst).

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
