# Barbtail-DPU

Barbtail-DPU is a time-of-flight depth point-cloud processor, hardened in IHP SG13G2 as a macro that a chip
places four times in an abutted row. Each instance takes one 262-column strip of a 1024 x 1024 depth frame,
builds a modular integral image, computes a surface normal for every owned point from depth-dependent box sums,
rotates it into the world frame, classifies it as horizontal, vertical or intermediate, grows planar regions in
one raster pass and sends the region table east on a result chain. The core runs at 117.5 MHz (8.51 ns) and the
AHB-Lite register file at 50 MHz. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed macro](doc/images/barbtail_routed.png)

The picture shows the routed macro with its clock nets (run `second_signoff`): the four 512 x 64 memories upright
against the west and east edges with the chain channel between them, the row buffer and the equivalence table
along the north edge, and the clock trunk from the north pin to the core centre with the tree below it.

## RTL freeze

The RTL is frozen at commit `f1f201a`. Its last change keeps the binary code of one register in synthesis,
because the whole sign-off run found the synthesized register's bits renamed (`runs/first_signoff.rst`). Later
RTL changes need a reason from a report, a review or a failing test.

At the freeze the synthesized netlist has 1.049 mm2 of standard cells at floorplan (57,347 logic cells after the
synthesis buffers are removed) and the six memories 0.695 mm2. At 56% utilization and 1.3 tall to 1 wide this
gives a core of 1546.08 x 2014.74 um (3.115 mm2) and a die of 1561.44 x 2029.86 um (3.170 mm2). After scan,
the clock tree and repair the placed standard cells cover 1.481 mm2, 69.9% of the core with the memories (run
`second_signoff`), and 1.495 mm2 (70.5%) with the port buffers of the frozen layout.

## Targets and results

The table gives the routed macro of run `second_signoff`, the last one with a whole sign-off run. It was built
from the RTL before its last change (the register code above, which is functionally the same) with the flow of
commit `8a578c4`. The layout of the frozen RTL (run `frozen_partial`, flow of commit `ba3ddb5`) passed the
comparisons with the RTL and the synthesized netlist and its port buffers, and missed setup by 0.262 ns, skew by
0.105 ns, three antenna nets and one routing marker; `runs/frozen_partial.rst` compares the two. Timing is
extracted, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with 5% derates and the specification's
uncertainties.

| target | required | measured | run | state |
|---|---|---|---|---|
| function | bit-exact against the reference model | both benches pass (11 macro runs, 5 row runs), gate-level simulation of the final netlist passes all 11 | `second_signoff` | met |
| throughput | at most 8 cycles a point, 6 to 12 multipliers | 5.99 (6, the default), 4.18 (8), 3.94 (12) | `checks/throughput.sh` | met |
| core clock `clk` | 8.51 ns at every corner, both modes | worst setup slack +0.107 ns (slow), worst hold slack +0.025 ns (fast), `func` and `shift`; setup -0.262 ns on the frozen layout | `second_signoff`, `frozen_partial` | met, missed on the frozen layout |
| fabric clock `hclk` | 20 ns | included above | `second_signoff` | met |
| insertion delay | 2.0 to 2.7 ns at the port registers, slow corner | mean 2.534 ns (2.445 to 2.865) | `checks/clock_tree.tcl` | met |
| skew | at most 0.5 ns over the flip-flops | 0.514 ns at slow, 0.313 typical, 0.222 fast; 0.605 at slow on the frozen layout | `checks/clock_tree.tcl` | missed by 14 ps |
| memory clock lead | about 1 ns ahead of the flip-flops | 1.166 ns at slow, 0.745 typical, 0.509 fast | `checks/clock_tree.tcl` | met |
| outline | about 1.3 tall to 1 wide at 56% | 1546.08 x 2014.74 um core at 56.0% | `outline_placement` | met |
| size | about 32,000 placed cells | 57,347 logic cells and 11,312 flip-flops at synthesis | `second_signoff` | planned size corrected |
| routing | no violation, signals on Metal1 to Metal5 | no router violation, no open or short, 4.53 m of signal wire on Metal2 to Metal5; one marker and three antenna nets on the frozen layout | `second_signoff`, `frozen_partial` | met, missed on the frozen layout |
| DRC and LVS | clean, no waiver | no DRC violation, LVS clean with the memories as the kit's black boxes; not run on the frozen layout | `second_signoff` | met |
| static IR drop | 1.5% of the 2% in the macro | 0.08% on VDD and 0.06% on VSS, fed over the TopMetal1 pin straps | `second_signoff` | met |
| power | reported | 69.0 mW with the bench's workload at the typical corner, 35.9 mW of it in the clock network | `second_signoff` | reported |
| electrical | Liberty slew, capacitance, fanout; a buffer at every port | 7 memory input pins over slew, 20 memory outputs over capacitance, 64 ports without a buffer; 1, 2 and 0 on the frozen layout | `second_signoff`, `frozen_partial` | open |
| RTL and netlist compared | every register | 109 registers differ, the register code that the freeze changed; all match on the frozen layout | `second_signoff`, `frozen_partial` | met on the frozen layout |
| scan | every chain flushes | 8 chains of 1499 (six), 1494 and 824 flip-flops flush in the placed and the routed netlist | `checks/scan_shift.sh` | met |
| four-state | no unknown control output after reset | passes at both levels | `checks/four_state.sh` | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | `second_signoff` | met |
| coverage | 90% of lines and branches | 98.5% of lines, 98.2% of branches | `second_signoff` | met |
| Liberty views | slow, typical, fast; chain slack within 50 ps of flat timing | 349 of 360 chain paths within 50 ps at slow, all 360 at fast; worst +0.075 ns in setup and -0.066 ns in hold | `checks/row_timing.sh` | missed on 11 paths |
| test row | abutted, routed, no opens or shorts at the chain pins | four instances abutted on a 6326.40 x 2113.02 um die, every east chain pin on its neighbour's west pin, routed with no violation, no open or short; slack, electrical, DRC, LVS and IR drop pass; gate-level runs from random starts and the mutant bars fail | `row_first_signoff`, `make check-row` | open |

## Status

Both levels have a routed database, a GDS and a whole sign-off run, and the macro has its views and a second
whole run. The row's run passed 22 checks, DRC and LVS among them, and failed seven: mutants, gate-level
simulation, parasitics of the abutted chain nets, three configuration items (fixed since, not rerun as a whole),
and levels, which waits for the macro. Nothing is signed off: every miss stands in `signoff/pending` with its figure and cause.

Open, in the order of the flow:

- The layout of the frozen RTL: setup at the early start counter of the integral builder (-0.262 ns on five
  endpoints), the skew pull of the ECO, which made the skew worse on this layout (0.605 ns), three antenna nets,
  one routing marker at a north pin, and one memory input and two memory outputs over their limits. DRC, LVS,
  power, IR drop and the simulations were not rerun on it.
- The row's gate-level runs from random starts, and a second whole run of the row, on the views of the frozen
  layout, after the constraint fixes.
- Eleven chain paths of the row whose Liberty slack differs from flat timing by more than 50 ps at the slow
  corner, at most 75 ps. The check arcs of the views are taken at the driving cell of the constraints, not at
  the neighbour's real output slew.
- The row bench's mutant catch (20 of 30 and 10 of 20 against bars of 85% and 70%).
- The Metal5 core straps of the grid, which pdngen refused over the Metal1 rails
  (`runs/grid_metal5_over_rails.rst`). The drop is 0.08% without them.
- The weakness that the boundary link carries no frame identity (doc/spec.rst), and a restart record that
  reaches the first frame after reset while it waits for its first row, which the RTL counts as a lost link
  and the functional model cannot place in time.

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
four-state simulation and the throughput, with the damaged inputs that each must refuse. It has not been run as
one command yet. Its parts took, on 8 threads: synthesis 2 minutes, floorplan to placement 12, the clock tree
stages 16, global route 7, detailed route 38, the ECO 26, the final stage and views 10, the row 7, the macro's
sign-off run 65 to 70, and the row's more than 25 before its DRC, so about four hours.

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
