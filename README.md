# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the floorplan of the routed macro of release 1.4 (run `frame_index`) without its nets: the four
512 x 64 memories upright against the west and east edges with the chain channel between them, the row buffer and
the equivalence table along the north edge, the chain pins in the channel on both edges, the depth input on the
south edge and the AHB and clock pins on the north edge. The clock nets are drawn in the specification's clock tree
section.

## Releases

Release 1.3 (commit `1c31839`, run `cut_mend`, `runs/cut_mend.rst`) is the last signed-off design: SIGNOFF PASS
for the macro and SIGNOFF OPEN for the row on its 'tool:' item alone. Releases 1.2 (`f2b9403`), 1.1 (`88ff2d7`) and
1.0 (`88bd52c`) stay buildable from their commits with their records in `runs/`.

The work towards release 1.4 replaces the cut record of 1.3 in the boundary link, which hung a row or paired
neighbours one frame apart after a core reset when pixels without `depth_sof` came before a frame or when the
strips were fed independently. Every instance now counts the sof pixels that it takes in a frame index that only
power-up clears, the link keeps the west's index and its own count of first-row records sent through a core
reset, and the restart record carries the number of frames that the reset dropped (specification, sections
Boundary link, Frame index and Restart rules). `make row-align` holds twelve row runs of these cases, all of
which fail on the RTL of 1.3.

The RTL of this commit is not laid out. Run `frame_index` (`runs/frame_index.rst`) laid out and signed off a
first version of the mended link (RTL of `75fb46c`, design commit `fbdec95`), which passed every bench and
`make row-align`; its figures are given under Targets and results. The sign-off's lock check then showed that
version's one test change, a count of 1 in the chain case's west stream, to touch a locked test input. The
input was restored, and the link was changed so that a restart record that ends a frame raises the west index
past that frame, which keeps the locked stream valid (`chain_boundary.sv`, `west_floor`). That change is in the
RTL only: synthesis, layout and sign-off of it were not run. Release 1.4 is therefore not signed off and not
laid out at its final RTL.

The picture, the committed views in `views/` and the antenna figures of the integration notes are those of the
layout of `fbdec95`. The ports stage of that layout (`flow/barbtail/ports.tcl`) now also buffers the long wires
of chain outputs whose registers lie far from their pins, after the test row had missed its east end outputs by
0.425 ns at slow. The reroute stage of 1.1 (`flow/barbtail/reroute.tcl`) stays in the tree for the netlist of
1.1 and runs at `88ff2d7`; later builds do not call it.

| power target of 1.1 | 1.0 | required | 1.2 (`link_mend`) | 1.3 (`cut_mend`) | state of 1.3 |
|---|---|---|---|---|---|
| power at the workload, typical corner (`power_mw`) | 61.8 mW | at most 53.0 mW | 38.033 mW | 38.437 mW (38.577 mW on the layout of `fbdec95`) | met |
| clock network at the workload | 28.7 mW | at most 20.0 mW | 13.575 mW | 13.933 mW (`make clock-power`) | met |
| idle power (`make idle-power`) | 48.041 mW | at most 14.412 mW (30%) | 11.223 mW | 11.478 mW, 23.9% of 1.0 | met |
| frame average at 30 fps (`checks/frame_power.py`) | 53.7 mW | reported | 22.222 mW | 22.539 mW | reported |

## RTL freeze

The work towards 1.4 changes the RTL of 1.3 (`de6ee0a`) in `chain_boundary.sv`, `barbtail.sv`,
`integral_builder.sv` and `barbtail_pkg.sv` for the failing `make row-align` runs alone. It is not frozen, because
its last change has not been laid out.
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

The 1.3 figures come from run `cut_mend`, `make signoff` at `1c31839` (`runs/cut_mend.rst`), and the 1.2 figures
from run `link_mend`. Timing is extracted, at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners
with 5% derates and the specification's uncertainties, each corner in a session of its own.

| target | required | 1.3 (`cut_mend`) | 1.2 (`link_mend`) | state of 1.3 |
|---|---|---|---|---|
| sign-off of `barbtail` | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, none open | SIGNOFF PASS, 31 passed | met |
| function | bit-exact against the reference model | macro bench 16 of 16 items (12 runs), gate-level simulation of both netlists 24 of 24; row bench 12 runs; `make row-cut` 9 of 9 | the same without `make row-cut` | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | the same | met |
| core clock `clk` | 8.51 ns at every corner, both modes | setup WNS `func` +0.033 ns slow, +2.488 typical, +3.023 fast; `shift` +7.353, +7.817, +8.081 | `func` +0.107, +2.558, +3.169; `shift` +7.159, +7.715, +8.029 | met |
| hold | every corner, both modes | hold WNS `func` +0.182 ns slow, +0.107 typical, +0.051 fast; `shift` +0.182, +0.107, +0.051 | `func` +0.215, +0.115, +0.048; `shift` +0.215, +0.115, +0.049 | met |
| fabric clock `hclk` | 20 ns | included above | included | met |
| insertion delay | 2.0 to 2.7 ns at every port register of `clk`, slow corner | 2.345 to 2.469 ns (204 port registers) | 2.239 to 2.584 ns | met |
| skew | at most 0.5 ns over the flip-flops | 0.419 ns at slow by `make clock-check` (2.307 to 2.726 ns), 0.290 typical, 0.212 fast; sign-off's figure 0.399 ns | 0.515 ns at slow (sign-off 0.491) | met |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.150 ns at slow, 0.732 typical, 0.493 fast | 1.149, 0.734, 0.496 | met |
| outline | die at most 3,170,000 um2, 1.3 tall to 1 wide at 56% | 1561.44 x 2029.86 um (3,169,505 um2), unchanged | the same | met |
| size | about 32,000 placed cells | 55,496 logic cells and 11,367 flip-flops at synthesis, 78,444 placed cells without fill, 1,399,314 um2 (67.2% of the core) | 55,379 and 11,361; 78,361 placed, 1,396,587 um2 | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router marker, no open or short | the same | met |
| DRC and LVS | clean, no waiver | no DRC violation with the kit's deck and its extra rule sets, LVS 12 of 12 with the memories as the kit's black boxes | the same | met |
| antennas | none | no net over the ratio by OpenROAD's check and the kit's deck; the strict deck was not run on 1.3 | the same, strict deck not run | met by the sign-off's checks |
| power grid | Metal5 and TopMetal1 | TopMetal1 straps, Metal5 straps between the rails and over the memories | the same | met |
| static IR drop | 1.5% of the 2% in the macro | 0.056% on VDD (0.667 mV) | 0.050% (0.597 mV) | met |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 19 of 19 items, clock slew at most 80 ps | 19 of 19, 116 ps | met |
| RTL and netlist compared | every register | netlist against synthesis 6 of 6 proved; RTL 7 of 7 items, with 9 of 11,389 registers resting on random simulation, not a proof | the same | met |
| scan | every chain flushes | 8 chains of 1506 (seven) and 825 flip-flops flush in the final netlist | 8 chains of 1506 (six), 1500 and 825 | met |
| four-state | no unknown control output after reset | passes at both levels | passes | met |
| configuration crossing through a fabric reset | the core keeps its set | `make config-reset` 222 of 222 trials | 222 of 222 | met |
| mutants | 26 of 30 and 14 of 20 (macro), 85% and 70% (row) | macro 86.7% and 90%, row 86.7% and 70% | macro 90% and 90%, row 86.7% and 70% | met, row at its bars |
| coverage | line and branch | 98.4% of lines, 97.6% of branches | 98.9%, 98.0% | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 0 of 360 chain paths over 50 ps at slow (worst -0.044 ns in setup, +0.050 ns in hold) and at fast (-0.020, +0.021 ns) | 0 of 360 (hold +0.050 ns at slow) | met, hold at the limit |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances on a 6326.40 x 2113.02 um die, `make check-row` 0 failed, routed with no violation, DRC 0, LVS 10 of 10; setup WNS +0.225 ns at slow, hold WNS +0.085 ns at fast; SIGNOFF OPEN, 29 passed, open only on the parasitics of abutted nets (a fault of the command) | SIGNOFF OPEN at `459c157` on the 'tool:' item alone; setup +0.057, hold +0.077 | requirement met, row open on a 'tool:' item |
| release check | `signoff run --release` at both levels | `make release` at `1c31839`: macro SIGNOFF PASS; row SIGNOFF FAIL on `parasitics` alone | not run | macro met, row open on a 'tool:' item |

### Run frame_index at fbdec95 (first version of the 1.4 link)

`make signoff NUM_CORES=9` at `fbdec95`, in a tree whose chain case had the changed west stream, gave the macro
SIGNOFF FAIL with 28 checks passed and three failed: `lock` (that test input), `clocks` (clock slew at the typical
corner 158.92 ps against 150 ps at 3 of 11,398 clock pins, the worst `u_region_grower.row_wdata[26]`) and
`record` (5,846 excepted endpoints against 5,796 recorded). Setup WNS +0.017 ns at slow and hold WNS +0.046 ns,
power 38.577 mW, DRC 0, LVS 12 of 12, IR drop and the rest passed. The row's run, made in the tree while its bench
still read two internal nets, failed on `lock`, `design`, `mutants` and `gatesim` (the bench), on `power`, `ir` and
`levels` (which read the macro's verdict) and on `record`; its setup WNS at slow is +0.003 ns (1.3: +0.225) and its
DRC and LVS passed. No own check of `make signoff` ran. The clock slew stands in `signoff/pending`.

## Status

Closed:

- The defects of release 1.3 in the boundary link (`doc/design_review.rst`, L10 to L13): pixels without
  `depth_sof` before a frame no longer cut a frame, and with independent feeds a core reset no longer leaves the
  east neighbour, or the reset instance, pairing frames one apart in the runs of `make row-align` (twelve runs,
  all failing on the RTL of 1.3, all passing on the RTL of this commit). `make row-cut` passes 9 of 9, and the macro
  and row benches pass their sign-off runs.
- The case of 1.3 in which a core reset after the depth port had taken a whole short frame held the west's
  first-row record of that frame: the frame index drops that record. No run makes the case.
- The specification, interface, integration notes and design review describe the frame index once.
- CI (`.ci/run` in a clean clone with an empty home folder) passed at `7dd45dc` in 16.1 minutes, with
  `make row-align`.

Open:

- The RTL of this commit has not been synthesized, laid out or signed off. The last layout (`fbdec95`) is of the
  first version of the link, and its sign-off failed as given above. Release 1.4 is not signed off.
- Clock slew at the typical corner on the layout of `fbdec95`: 158.92 ps against 150 ps at three clock pins
  (`signoff/pending`). No stage has been changed for it.
- The test row's setup slack at slow was +0.003 ns on the layout of `fbdec95`, after the ports stage buffered the
  east chain outputs; the macro's setup slack at slow was +0.017 ns.
- With independent feeds, a core reset of a west instance while its east neighbour waits for the first row of a
  frame that the west has not yet admitted makes the neighbour take that frame as dropped, and the two pair one
  frame apart until one of them is reset again. The same holds for a release of a west instance's reset after its
  neighbour has begun its first frame. No run makes either case (specification, Frame index).
- Both resets of one instance asserted together while the others run restart its frame index at 0, and its
  frames then pair with other camera frames until the row is reset together.
- `barbtail_row:parasitics` ('tool:'): the command reads the 180 chain nets between abutted strips as unrouted,
  though their pins meet and need no wire (`runs/row_closure.rst`). `make check-row` stands in.
- The row bench's new runs see only the row's ports: a stop is detected from the ports, and the reset moment is
  checked from the admissions alone. The strips' boundary records other than strip 3's are seen only through the
  pairs. Resets of strip 3, PAIR_EN 0 and two resets in one run are not in `make row-align`.
- Antennas by a stricter reading: `make antenna-strict` was last run on the row of 1.1.
- The ten deepest endpoints after synthesis lie in the normal datapath at 44 to 47 logic levels against the
  specification's 25; they meet timing and are not restructured.
- The RTL and netlist comparison leaves 9 of 11,389 registers on random simulation, not on a proof.
- The row's mutants stood at 86.7% and 70% in 1.3, at their bars; the two PAIR_EN-0 survivors of `chain_boundary`
  have no row test.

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
  core resets early in a frame of the row bench (`make row-cut`) and its twelve resets with stray pixels and
  independent feeds (`make row-align`);
- the flow of `barbtail` from synthesis through global placement, whose stage scripts fail on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed macro and on the row's netlist, the floorplan and scan check, and the scan
  shift through every chain of the placed netlist, each also run on a damaged copy that it must refuse.

`make signoff` rebuilds both levels from the checkout through their GDS and views, runs `signoff` whole on
`signoff/barbtail.toml` and `signoff/barbtail_row.toml`, and then the project's own checks: the scan shift,
the clock figures at three corners (`make clock-check`), the flat row timing (`make row-timing`), the
four-state simulation, the throughput, the configuration reset simulation and the cut runs, the row check, the clock
network's power against its 20 mW (`make clock-power`), the idle power and frame average (`make idle-power`) and
the inside antenna shares of the committed abstract (`make antenna-share`), with the damaged inputs that each must
refuse. It exits non-zero when a check fails or a level's verdict is neither PASS nor OPEN. For release 1.3 the
macro's stages took, on 8 threads from an empty folder: synthesis 66 s, floorplan to placement 8 minutes, the
clock tree stages 10, global route 3, detailed route 25, the ECO 13, the patch, ports and final stages 10, and
the views 8 (`runs/cut_mend.rst`). With those stages current, `make signoff NUM_CORES=9` at `1c31839` took
83 minutes: synthesis again (the same netlist), the macro's sign-off run about 40, the row's about 25 and
the own checks the rest. `make release` ran beside the row's run and the own checks and took 42 minutes. `make release` then runs the command's
release bars at both levels on what `make signoff` built. `make antenna-strict` runs the strict copy of the kit's
antenna deck on the row's GDS (29 minutes), outside `make signoff`.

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
