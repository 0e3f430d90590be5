# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![placed macro](doc/images/barbtail_placed.png)

The picture shows the macro after detailed placement (run `trial_placement`): the four 512 x 64 memories upright
against the west and east edges with the chain channel between them, the row buffer and the equivalence table
along the north edge, and the logic in the central column.

## Targets and results

Figures come from commit `b065e72` (runs in `runs/` and CI of that commit), and the row bench's fifth run from
`074689a`. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty.

| target | required | measured | run | state |
|---|---|---|---|---|
| function | bit-exact against the reference model | both benches pass (11 macro runs, 5 row runs) | `signoff --only lock,design,bench` | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | `checks/throughput.sh` | met |
| gate-level simulation | every bench run on the synthesized and the final netlist | all 11 macro runs pass on the synthesized netlist from three random starts and all ones; no final netlist yet | `signoff --only gatesim` | half met |
| chain pass-through | at most 3 cycles | exactly 3 cycles | macro `+test=chain` | met |
| core clock `clk` | 8.51 ns, slow corner, OCV | worst slack +0.303 ns, no failing endpoint (placed, ideal clocks) | `trial_placement` | met at placement |
| fabric clock `hclk` | 20 ns | worst slack +8.9 ns (placed, ideal clocks) | `trial_placement` | met at placement |
| hold | 50 ps uncertainty, fast corner | not measured, no clock tree yet | | open |
| insertion delay and skew | 2.0 to 2.7 ns at port registers, skew 0.5 ns | no clock tree yet | | open |
| port budgets and modes | chain 2.98 ns, depth 4.26 ns, AHB 9 ns, `func` and `shift` | `sdc`, `constrained` and `exceptions` pass on the placed macro | `signoff --early` | met before routing |
| outline | about 1.3 tall to 1 wide at 56% | core 1851.84 x 1682.10 um (0.91 to 1) at 56.0% | `trial_placement` | open |
| size | about 32,000 placed cells | 74,654 placed cells, 57,347 logic cells and 11,312 flip-flops at synthesis | `trial_placement` | planned size corrected |
| pins | chain west and east matched, depth south, the rest north | every pin on its side, each west chain pin at its east twin's height on Metal3 | floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals up to Metal5; grid of Metal1 rails and TopMetal1 straps, Metal5 straps only over the memories | floorplan check, `grid_metal5_over_rails` | open |
| static IR drop | 1.5% of the 2% in the macro | not measured | | open |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | `signoff --only mutants` | met |
| coverage | 90% of lines and branches | 98.5% of lines, 98.2% of branches | `signoff --only coverage` | met |
| Liberty views and flat row timing | three corners, chain slack within 50 ps | not built | | open |
| routed test row | no opens or shorts at the chain pins | not built | | open |

## Status

The macro is not signed off. The trial netlist is closed: the specification, the reference model, the whole
RTL at full size, the benches of both levels, the constraints of both modes and the flow from synthesis through
detailed placement, with the placed timing above and CI. `NUM_MULTIPLIERS` is 6, which comes nearest to the
planned size; the measured size is more than twice the plan's estimate, and the specification records both.

Open, in the order of the flow:

- The outline. The measured cell area (1.05 mm2 at floorplan) gives a core 0.91 tall to 1 wide at the held core
  height of 1.68 mm, against the requirement of about 1.3 to 1. The outline is fixed at RTL freeze.
- The Metal5 core straps of the grid, which pdngen refused over the Metal1 rails (`runs/grid_metal5_over_rails.rst`),
  and the static IR drop.
- Clock tree with its designed trunk and the SRAM clock offset, hold, routing, antenna repair, fill and GDS.
- The Liberty, LEF, netlist, SPEF and SDC views, the test row `barbtail_row` on them, and its flat timing.
- A whole sign-off run at both levels, and `make signoff`.
- The weakness that the boundary link carries no frame identity (doc/spec.rst), and a restart record that
  reaches the first frame after reset while it waits for its first row, which the RTL counts as a lost link
  and the functional model cannot place in time.

## Building and testing

The project needs the installed tools of this machine: the sign-off command `signoff` (it judges every check of
the design), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with its built-in `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`, with Python 3 and `pytest` (installed by the CI
script). The layout picture also needs ImageMagick (Debian package `imagemagick`).

The test command is `make test`, which runs `.ci/run`:

- the reference model's unit tests, and the regeneration of every case in `tests/cases/`, which must leave them
  unchanged;
- `signoff run --only lock,design,bench` at both levels, and coverage and mutants of the macro;
- the project's own checks: a four-state simulation of both levels in Icarus and the throughput at 6, 8 and 12
  multipliers (`checks/`);
- the flow of `barbtail` from synthesis through global placement, whose stage scripts fail on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed macro and on the row's netlist, and the floorplan and scan check, which is
  also run on a damaged copy and must refuse it.

Other targets: `make synth`, `make floorplan`, `make global-place`, `make place` (each stage saves its database
under `build/barbtail/` and reruns only when the content of its inputs changes), `make bench`, `make mutants`,
`make four-state`, `make throughput`, `make early`, `make check-floorplan` and `make picture`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the macro (`barbtail`) and the test row (`barbtail_row`), one module per file |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) for both levels |
| `flow/` | ORFS synthesis configuration and the project's own Tcl stages |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `checks/` | the project's own short checks |
| `doc/` | specification, interface, design review, integration and verification notes |
| `runs/` | table of runs and a record of each run that decided something |
