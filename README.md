# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the floorplan of the routed macro of release 1.2 (run `link_mend`) without its nets: the four
512 x 64 memories upright against the west and east edges with the chain channel between them, the row buffer and
the equivalence table along the north edge, the chain pins in the channel on both edges, the depth input on the
south edge and the AHB and clock pins on the north edge. The clock nets are drawn in the specification's clock tree
section.

## Releases

Release 1.2 is the design of commit `f2b9403` (RTL of `e760b92`), with the sign-off record renewed at `0e42c90` and
`459c157`; later commits change documents and records only. It is **not signed off**: `make signoff` at `f2b9403`
(run `link_mend`, `runs/link_mend.rst`) gave SIGNOFF PASS for the macro, SIGNOFF FAIL for the row on its record
(renewed at `459c157`, after which the row's whole run is OPEN on its 'tool:' item alone), and the own clock check
failed at the slow corner on a skew of 0.515 ns against 0.5 ns. Release 1.1 (`88ff2d7`, `runs/release_1_1.rst`) is
the last signed-off release, and release 1.0 (`88bd52c`, `runs/release_1_0.rst`) stays buildable from its commit.

Release 1.2 keeps the footprint, pins and function of 1.1 and mends these defects of 1.1:

- the west boundary port takes a record only when the link can use it in the next cycle, so a first-row record of
  the next frame or a row record ahead of its local record stays at the west neighbour and a core reset of the
  receiving instance cannot lose it;
- a frame with `PAIR_EN` at 0 moves to `LIVE` once it has dropped its first-row record, so the next frame's
  first-row record waits for its frame;
- a restart record between frames no longer makes the next frame `DEAD`, and under `PAIR_EN` 0 a restart record
  is ignored and not counted, so a core reset of one strip between frames keeps every later pair on the same
  camera frame and hangs no row;
- the core takes a configuration word only after its toggle has differed on two `clk` edges, and the holding
  register has no reset, so a fabric reset can no longer load the reset set into the core;
- `make signoff` and `make release` exit non-zero on a failing verdict;
- a scripted stage after the patch (`5_5_ports`) strengthens the drive from the `depth_ready` port register to its
  pin, which the test row missed by 0.262 ns on the first layout of 1.2.

The reroute stage of 1.1 (`flow/barbtail/reroute.tcl`) named a net of the 1.1 netlist. It stays in the tree for
that netlist and runs at `88ff2d7`; the build of 1.2 does not call it, and its extraction finds no split net.

| power target of 1.1 | 1.0 | required | 1.1 (`release_1_1`) | 1.2 (`link_mend`) | state of 1.2 |
|---|---|---|---|---|---|
| power at the workload, typical corner (`power_mw`) | 61.8 mW | at most 53.0 mW | 38.279 mW | 38.033 mW | met |
| clock network at the workload | 28.7 mW | at most 20.0 mW | 13.808 mW | 13.575 mW (`make clock-power`) | met |
| idle power (`make idle-power`) | 48.041 mW | at most 14.412 mW (30%) | 11.444 mW | 11.223 mW, 23.4% of 1.0 | met |
| frame average at 30 fps (`checks/frame_power.py`) | 53.7 mW | reported | 22.454 mW | 22.222 mW | reported |

## RTL freeze

Release 1.2 changes the RTL of 1.1 (`c5e8089`) for the failing tests of the boundary link and the configuration
crossing alone, and its RTL is frozen at commit `e760b92`. Release 1.1 reopened the freeze for its power and
logic-depth changes. Release 1.0's RTL was frozen at commit `a9166a0`. Its last change registers the early start event of the integral builder
ahead of its 16-bit count, because the depth inputs reached that count in the same cycle and missed setup by
0.262 ns on the layout of the first freeze (`runs/frozen_partial.rst`). The change before it keeps the binary code
of one register in synthesis (`runs/first_signoff.rst`). Later RTL changes need a reason from a report, a review
or a failing test.

The outline was fixed at the first freeze: a core of 1546.08 x 2014.74 um (3.115 mm2) and a die of 1561.44 x
2029.86 um (3.170 mm2), 1.3 tall to 1 wide at 56.0% utilization of the synthesized cells and the six memories.
After scan, the clock tree and repair the cells and memories cover 68.8% of the core (run `closure`).

## Targets and results

The 1.2 figures come from run `link_mend`: `make signoff` at `f2b9403` for the macro and the own checks, and the
row's whole sign-off run at `459c157` on the same databases (`runs/link_mend.rst`). The 1.1 figures come from run
`release_1_1`. Timing is extracted, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with 5%
derates and the specification's uncertainties, each corner in a session of its own.

| target | required | 1.2 (`link_mend`) | 1.1 (`release_1_1`) | state of 1.2 |
|---|---|---|---|---|
| sign-off of `barbtail` | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, none open | SIGNOFF PASS, 31 passed | met |
| function | bit-exact against the reference model | macro bench 16 of 16 items (12 runs), gate-level simulation of both netlists 24 of 24; row bench 12 runs | 15 of 15, 22 of 22; row 9 runs | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | the same | met |
| core clock `clk` | 8.51 ns at every corner, both modes | setup WNS `func` +0.107 ns slow, +2.558 typical, +3.169 fast; `shift` +7.159, +7.715, +8.029 | `func` +0.021, +2.362, +2.945; `shift` +7.354, +7.841, +8.094 | met |
| hold | every corner, both modes | hold WNS `func` +0.215 ns slow, +0.115 typical, +0.048 fast; `shift` +0.215, +0.115, +0.049 | `func` +0.187, +0.103, +0.025; `shift` +0.187, +0.103, +0.049 | met |
| fabric clock `hclk` | 20 ns | included above | included | met |
| insertion delay | 2.0 to 2.7 ns at every port register of `clk`, slow corner | 2.239 to 2.584 ns (202 port registers) | 2.339 to 2.553 ns | met |
| skew | at most 0.5 ns over the flip-flops | 0.515 ns at slow by `make clock-check` (2.239 to 2.755 ns), 0.337 typical, 0.233 fast; sign-off's figure 0.491 ns | 0.462, 0.319, 0.235 (sign-off 0.440) | **missed by 15 ps at slow** by the own check; met by the sign-off's |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.149 ns at slow, 0.734 typical, 0.496 fast | 1.177, 0.755, 0.513 | met |
| outline | die at most 3,170,000 um2, 1.3 tall to 1 wide at 56% | 1561.44 x 2029.86 um (3,169,505 um2), unchanged | the same | met |
| size | about 32,000 placed cells | 55,379 logic cells and 11,361 flip-flops at synthesis, 78,361 placed cells without fill, 1,396,587 um2 (67.2% of the core) | 55,047 and 11,361; 77,802 placed, 1,393,289 um2 | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router marker, no open or short | the same | met |
| DRC and LVS | clean, no waiver | no DRC violation with the kit's deck and its extra rule sets, LVS 12 of 12 with the memories as the kit's black boxes | the same | met |
| antennas | none | no net over the ratio by OpenROAD's check and the kit's deck; the strict deck was not run on 1.2 | the same; strict deck six gate inputs inside the macro over the ratio | met by the sign-off's checks |
| power grid | Metal5 and TopMetal1 | TopMetal1 straps, Metal5 straps between the rails and over the memories | the same | met |
| static IR drop | 1.5% of the 2% in the macro | 0.050% on VDD (0.597 mV) | 0.055% (0.655 mV) | met |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 19 of 19 items, clock slew at most 116 ps | 19 of 19, 105 ps | met |
| RTL and netlist compared | every register | netlist against synthesis 6 of 6 proved; RTL 7 of 7 items, with 9 of 35,604 compare points resting on random simulation, not a proof | the same | met |
| scan | every chain flushes | 8 chains of 1506 (six), 1500 and 825 flip-flops flush in the final netlist | 1506 (six), 1501, 824 | met |
| four-state | no unknown control output after reset | passes at both levels | passes | met |
| configuration crossing through a fabric reset | the core keeps its set | `make config-reset` 222 of 222 trials | not tested (18 of 222 fail on its RTL) | met |
| mutants | 26 of 30 and 14 of 20 (macro), 85% and 70% (row) | macro 90% and 90%, row 86.7% and 70% (two survivors in the link's `PAIR_EN` 0 handling that the row bench misses) | macro 90% and 90%, row 90% and 75% | met, row at its bars |
| coverage | line and branch | 98.9% of lines, 98.0% of branches | 98.5%, 98.0% | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 0 of 360 chain paths over 50 ps at slow (worst -0.043 ns in setup, +0.050 ns in hold) and at fast (-0.020, +0.021 ns) | 0 of 360 | met, hold at the limit |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances on a 6326.40 x 2113.02 um die, `make check-row` 0 failed, routed with no violation, DRC 0, LVS 10 of 10; setup WNS +0.057 ns at slow, hold WNS +0.077 ns at fast; SIGNOFF FAIL on `record` at `f2b9403`, then SIGNOFF OPEN at `459c157`, 29 passed, open only on the parasitics of abutted nets (a fault of the command) | SIGNOFF OPEN, 29 passed; setup +0.023, hold +0.098 | requirement met, row open on a 'tool:' item |
| release check | `signoff run --release` at both levels | not run on 1.2 | macro SIGNOFF PASS; row FAIL on the parasitics item alone | not run |

## Status

Closed:

- The defects of release 1.1 in the boundary link (first-row and row records taken before the link could use
  them, the `PAIR_EN` 0 frame that dropped the next frame's first-row record, the `DEAD` frame after a restart
  between frames) and in the configuration crossing (a fabric reset that could load the reset set) are mended,
  each with a test that fails on the RTL of 1.1: `macro +test=link`, the three `row +test=rejoin` runs and
  `make config-reset` (`doc/design_review.rst`, L1 to L5). The specification, interface and verification notes
  state the link's rules, which frame's `PAIR_EN` governs a west record and what `LOST_LINKS` counts.
- `make signoff` and `make release` exit non-zero on a failing verdict: the run of `link_mend` ended with exit
  status 2 on the row's FAIL and the clock check.
- The macro of 1.2 passes the whole sign-off run (SIGNOFF PASS, 31 checks, `rebuilt`, `drc` with the kit's extra
  rules, `lvs` and `record` among them) in `make signoff` at `f2b9403`.
- The six document corrections on the stall after nine rows, the first frame number, the counters after a short
  core reset, the default of `NUM_MULTIPLIERS`, the moment `FRAME_COUNT` counts and read after write.
- CI (`.ci/run` in a clean clone with an empty home folder) passed at `0e42c90` in 19.3 minutes.

Open:

- Clock skew by the own check: `make clock-check` measures 0.515 ns over the flip-flops at the slow corner (2.239
  to 2.755 ns) against 0.5 ns; the sign-off's `clocks` item, which judges leaves, passed at 0.491 ns. The ECO
  delays whole leaf groups by their mean arrival and found none to delay, so single flip-flops at the ends were
  not moved. Release 1.2 is therefore not signed off. The fix (delay by each flip-flop's arrival, then a new
  `make signoff`) was not run. The miss stands in `signoff/pending` as `clock-check`.
- The row's record: `make signoff` at `f2b9403` gave the row SIGNOFF FAIL on `record`, since the new views put
  90 endpoints under the row's exceptions against 88 recorded. The record was renewed at `459c157`, and the row's
  whole sign-off run was repeated there: SIGNOFF OPEN, 29 passed, open on `parasitics` alone (19 minutes). No single `make signoff` ran at the final commit.
- `barbtail_row:parasitics` ('tool:'): the command reads the 180 chain nets between abutted strips as unrouted,
  though their pins meet and need no wire (`runs/row_closure.rst` quotes one). Tried again with version 1.6d on the
  row of 1.2, with the same result. `make check-row` stands in (0 failed). A row release fails on this item alone.
- The boundary link carries no frame identity. A core reset of one strip while it is a frame ahead of or behind
  its east neighbour makes the neighbour pair later frames one off, and under a shared readout with `PAIR_EN` 1 it
  can stop the readout (specification, Boundary link). No run makes such a reset.
- Antennas by a stricter reading: the strict copy of the kit's deck (`make antenna-strict`) found on the row of
  1.1 six gate inputs inside the macro at ratios of 200.6 to 245.5 against 200 and four on the row's level; it was
  not run on 1.2. By the upper bound of `make antenna-share`, `ahb_hwdata[0]` relies on the diode that the
  integration notes ask the chip to place.
- The ten deepest endpoints after synthesis lie in the normal datapath's kernel sums, at 44 to 47 logic levels
  against the specification's 25 (`flow/logic_depth.tcl`); they meet timing and are not restructured.
- The row-timing hold difference reaches +0.050 ns on `res_data[105]` at slow, at the 50 ps allowed.
- The RTL and netlist comparison leaves 9 of 35,604 compare points on 20,000 random cycles, not on a proof.
- The macro was not rebuilt from an empty build folder at the final commit: its stages were built from an empty
  folder at `842be2d`, whose stage inputs equal those of `f2b9403` up to the patch stage, and the ports stage
  onward at `f2b9403`. `make release` was not run on 1.2.
- Independent feeds with `PAIR_EN` 0 in the rejoin test are not in the run list, which holds its twelve runs.
- The row's mutants fell to 86.7% and 70% (bars 85% and 70%). Two survivors, `ending` stuck at 1 in the move to
  `LIVE` and `first_dropped` stuck at 0 (`chain_boundary`), remove the `LIVE` move after a dropped first-row
  record; the macro's link run tests that move, but no row run changes `PAIR_EN` between frames. A row test for
  them was not written.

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
  multipliers (`checks/`) and the configuration crossing through a fabric reset (`make config-reset`);
- the flow of `barbtail` from synthesis through global placement, whose stage scripts fail on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed macro and on the row's netlist, the floorplan and scan check, and the scan
  shift through every chain of the placed netlist, each also run on a damaged copy that it must refuse.

`make signoff` rebuilds both levels from the checkout through their GDS and views, runs `signoff` whole on
`signoff/barbtail.toml` and `signoff/barbtail_row.toml`, and then the project's own checks: the scan shift,
the clock figures at three corners (`make clock-check`), the flat row timing (`make row-timing`), the
four-state simulation, the throughput and the configuration reset simulation, the row check, the clock
network's power against its 20 mW (`make clock-power`), the idle power and frame average (`make idle-power`) and
the inside antenna shares of the committed abstract (`make antenna-share`), with the damaged inputs that each must
refuse. It exits non-zero when a check fails or a level's verdict is neither PASS nor OPEN. For release 1.2 the
macro's stages took, on 8 threads from an empty folder: synthesis 67 s, floorplan to placement 8 minutes, the
clock tree stages 12, global route 5, detailed route 25, the ECO 14, the patch, ports and final stages 11, and
the views 8 (`runs/link_mend.rst`). With those stages current, `make signoff NUM_CORES=14` at `f2b9403` took
95 minutes: the row's stages 4, the macro's sign-off run about 50, the row's about 25 and the own checks the
rest. `make release` then runs the command's
release bars at both levels on what `make signoff` built. `make antenna-strict` runs the strict copy of the kit's
antenna deck on the row's GDS (29 minutes), outside `make signoff`.

## Hand-off

`make handoff` gathers the hand-off views of the built macro under `build/handoff/` (GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF at each corner, the SDC of both modes, the specification, the interface and
integration notes and the reference model) with a `MANIFEST.sha256` of every file. It reuses what `make signoff`
built and rebuilds whatever is out of date. The abstract and the three Liberty views of the final database
are also committed in `views/` by `make commit-views`, the test row reads them from there, and every sign-off run
of the macro compares them with the ones it rebuilds (`[[rebuilt]]` in `signoff/barbtail.toml`). The digests of
1.2's hand-off databases and views are in `runs/link_mend.rst`, those of 1.1 in `runs/release_1_1.rst`. The chip's integration is described in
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
