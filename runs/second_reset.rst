Run second_reset
================

Run ``second_reset`` lays out the RTL of ``e483ed9``, in which a restart record counts only frames that nothing
has reported east, with a flow that holds the chain outputs to the budget that a row sees, and signs both levels
off with ``make signoff`` at ``f2e508a``.

Cause
-----

The sending side of the boundary link formed a restart record's count as ``admit_index - sent_index``, and
``sent_index`` moved only when the east neighbour took a first-row record. A frame that one restart record had
reported therefore stayed in the count of every later one. With one instance and the east port always ready, a
core reset after frame A's sof gave ``C00001``, and a second core reset after frames B to E had each sent their
first-row records gave ``C00001`` again where ``C00000`` was due. In a row under one readout the east neighbour
moved its west index one frame too far, began frame 4 in ``DEAD``, took the strip's first-row record of frame 4
as that of frame 5, and the readout stopped with ``FRAME_COUNT`` of strip 0 at 4 of 6.

The test row missed setup at slow on the east end output ``east_bnd_data[23]`` of ``u_strip3`` by 0.102 ns on the
views of ``a2ec5b0``. The row was rebuilt here from those views, and its path reads:

.. code-block:: text

                   0.074    0.001    0.499 ^ u_strip3/clk (barbtail)
     2    0.023    0.088    4.736    5.236 ^ u_strip3/east_bnd_data[23] (barbtail)
     1    0.017    0.036    0.141    5.376 ^ output538/X (sg13g2_buf_8)
                           -2.980    5.275   output external delay
                                    -0.102   slack (VIOLATED)

The row has no register of its own, so its output budget counts from its clock pin, and the macro's insertion
delay (2.42 to 2.65 ns at its port registers) lies inside the macro's clock-to-output arc. The macro's own
constraints count the same budget from the mean arrival of its registers, and passed this output with more than
2 ns to spare. The three slowest outputs of that macro (``east_bnd_data[23]`` and ``[22]``, ``east_bnd_valid``,
4.20 to 4.48 ns at the smallest load) were the registers that the link's own logic also read.

Fix
---

``chain_boundary.sv`` adds a restart record's count to ``sent_index`` when the east neighbour takes it. The frame
indices read registers of their own (``east_first``, ``east_restart``, ``east_count``), loaded with the east
register, so the east port registers drive their pins alone. The reference model and the case generator form no
count that the change affects.

``constraints/barbtail_flow.sdc``, which the macro's stages read after ``barbtail_func.sdc``, holds the chain
outputs and ``depth_ready`` to their budgets counted from the clock edge, with 0.8 ns more for a row's feed and
port buffer and margin, on a virtual clock ``clk_row``. The clock balancing aims at 2.10 ns instead of 2.25.

Tests
-----

``make row-restart`` (``checks/row_restart.sh``) holds the macro bench's ``second_reset`` and the row bench's
``repeat_reset`` runs (verification notes, A second core reset of one instance). On the RTL of ``384b0bb``:

.. code-block:: text

   macro_workload  BENCH FAIL in test second_reset
   repeat_1        BENCH FAIL in test repeat_reset
   ERROR ... cycle 77425: restart record c00001 after the second core reset, expected c00000
   ERROR ... row stopped at cycle 113629: FRAME_COUNT 4 0 4 4, expected 6, 2 on strip 1
   row restart check FAILED

All eleven pass on the mended RTL. The row bench's new run ``west_restart`` catches the control mutant
``west_take`` stuck at 1 in ``west_restart_take``: run ``mutants_row1`` of ``signoff run --only mutants`` gave 14
of 20 control mutants (70%) against 13 of 20 before, with the first draw at 26 of 30 in both. The sign-off takes
at most twelve runs of a bench, so ``reset +strip=0``, which caught no mutant first in that run, moved from its
list to ``make row-restart``.

Layouts
-------

The first layout, with the budget on ``clk`` itself, stopped twice and was mended between stages. The ECO stage
placed memory diodes before it legalized six new memory buffers, one of which still lay at its pin inside the
keep-out (``no free slot within 89.9 um of memory_out29864/A``); the stage now legalizes first. The ports stage
found ``depth_ready``'s register upsized by the repairs and now accepts it. That layout met the row's budget, its
chain outputs at most 3.56 ns at slow against 4.48, but its sign-off failed on output hold:

.. code-block:: text

   fail output_hold/func/fast_1p32V_m40C: -0.21836 ns (at least 0), u_chain_result.east_res_data[20]$_DFFE_PN0P_/Q to east_res_data[20]; 56 of 101 endpoints miss

The second output delay on ``clk`` had replaced the first one of ``barbtail_func.sdc``, and with it the reference
pin at the mean arrival from which the minimum delay counts, so the flow timed output hold from the clock edge
and kept no delay on these outputs. The budget moved to the virtual clock ``clk_row``, on which the flow reads the
same hold as the sign-off (-0.17 ns at ``east_res_data[20]`` on that layout), and the macro was built again from
the floorplan.

The macro was built again from the floorplan with the flow of ``f2e508a``, on 8 threads, with CI beside the
placement stages. The timing ECO stage stopped once more, with a segmentation fault in ``repair_timing``'s buffer
removal, after the ports stage had left the east chain outputs up to 0.285 ns short of the flow's budget on the
extracted layout (hold delay cells that an earlier repair had put on them). Without buffer removal the stage
upsized 39 cells and reached +0.029 ns against that budget.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 69 s
     - 114,355 cells
   * - floorplan to placement
     - 620 s
     - utilization 63.1%, overflow 0
   * - clock tree, balancing, repair
     - 44 s, 583 s, 265 s
     - port registers 2.224 to 2.483 ns on the estimate (mean 2.284), utilization 67.3%
   * - global route
     - 381 s
     - 1,658 memory diodes, overflow 0, setup WNS -0.031 ns with the row budget, hold +0.058 ns
   * - detailed route
     - 2,068 s
     - 0 markers, 0 antenna nets
   * - ECO
     - 1,506 s
     - 10 early clock pins delayed, 5 memory pins buffered, 5 memory diodes, 338 nets rerouted
   * - patch, ports
     - 121 s, 613 s
     - ``depth_ready`` and 25 chain outputs with long wires buffered, 108 nets rerouted, 0 markers
   * - timing ECO, final
     - 1,593 s, 151 s
     - 39 cells upsized, 10 hold buffers, 77 nets rerouted, 0 markers


Sign-off
--------

``make signoff NUM_CORES=8`` at ``f2e508a``, with ``signoff run --record`` at both levels, so that the changed
figures were written to ``runs/signoff.csv`` by this run:

.. code-block:: text

   SIGNOFF FAIL barbtail (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record
   fail slew/func/typ_1p20V_25C: 204.75 ps (at most 150), u_normal_datapath.cls_valid$_DFFE_PN0P_/CLK; 2 of 11406 pins over

Macro: setup WNS +0.200 ns at slow (``func``), hold WNS +0.046 ns at fast, port skew 0.239 ns at slow, power
38.456 mW, IR drop 0.070% on VDD, DRC 0 (2,886 s), LVS 12 of 12, lines 98.7% and branches 97.9%, mutants 90%
and control mutants 95%. The two clock pins over the slew limit hang on one net:

.. code-block:: text

   net clk_delay_8828815
   u_normal_datapath.cls_valid$_DFFE_PN0P_/CLK sg13g2_sdfrbpq_1 658080 1311660 slew 0.322730 (slow)
   u_chain_result.arbiter_valid$_DFFE_PN0P_/CLK sg13g2_sdfrbpq_1 1487520 1073520 slew 0.297333 (slow)
   clk_delay_8828825/X sg13g2_buf_4 1496160 1077300

Both flip-flops hung directly on the upper buffer ``clkbuf_5_26__f_clk_regs``, and the balancing stage gave the
pair one delay buffer, which it places beside the first pin, so one ``sg13g2_buf_4`` drives 1,070 um of wire. A
repair was not made in this run: a scripted ECO that gives the far flip-flop a buffer of its own, or a balancing
stage that splits a group whose pins lie far apart, needs a new sign-off of both levels.

.. code-block:: text

   SIGNOFF FAIL barbtail_row (not signed off): 27 passed; failed: levels; open: parasitics; not applicable: frozen, rebuilt, goals, faults, record
   fail barbtail: build/signoff/barbtail/report.json says FAIL

Row: rebuilt on the views of ``f2e508a``; setup WNS +0.195 ns at slow, output setup +0.237 ns at
``east_bnd_data[19]`` of ``u_strip3`` (-0.102 ns on 1.5), hold WNS +0.073 ns at fast, DRC 0 (1,640 s), LVS 10 of
10, bench 12 of 12 runs, gate-level simulation 24 of 24, mutants 86.7% (26 of 30) and control mutants 70% (14 of
20). It fails on ``levels`` alone, which reads the macro's verdict. The parasitics item stays open on its 'tool:'
reason.

The own checks, run by the same make targets beside the sign-off runs, passed: the scan shift (8 chains),
``make clock-check`` at three corners (skew 0.444, 0.308 and 0.221 ns, memory lead 1.114, 0.716 and 0.488 ns,
port registers 2.263 to 2.556 ns at slow), ``make row-timing`` (0 of 360 chain paths over 50 ps at slow and fast),
``make check-row``, the four-state simulation, the throughput, ``make config-reset`` (222 of 222), ``make row-cut``,
``make row-align``, ``make row-link``, ``make row-restart`` (12 of 12), ``make idle-power`` (11.612 mW idle, frame
average 22.626 mW), ``make antenna-share`` and ``make check-diodes``. ``make clock-power`` failed in that command
because it ran before the macro's report existed, and passed when run again (13.821 mW). The damaged inputs were
not run again at ``f2e508a``.

Strict antenna deck
-------------------

``make antenna-strict ANTENNA_GDS=build/barbtail/6_final.gds ANTENNA_TOP=barbtail`` on the macro's GDS:

.. code-block:: text

   Ant.b_Metal4 barbtail gate at (1367.71, 1985.52) - (1368.27, 1985.64), metal ratios summed 200.9
   Ant.b_Metal3 barbtail gate at (695.23, 442.86) - (695.36, 443.98), metal ratios summed 200.2

The first lies inside ``u_region_stats.u_bank_b.u_macro`` beside its input ``A_DIN[3]`` (net ``net24208``), the
second is input A of ``_179001_`` (``sg13g2_nand2_1``, net ``net25252``). Both stay below the figures of the
layout of ``a2ec5b0`` (201.2 and 200.5). On the row's GDS (``make antenna-strict``) the deck found no gate of an abutted chain link over 200, the two
gates of the macro above, and one gate on the row's own level, input A of the hold delay cell ``hold1867`` on
``ahb_hwdata[122]`` at 202.1 from Metal5 on.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``restart_count`` (``a2ec5b0``)
     - ``second_reset`` (``f2e508a``)
   * - macro verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL on ``clocks``, 29 passed
   * - setup WNS at slow, hold WNS at fast
     - +0.331 ns, +0.050 ns
     - +0.200 ns, +0.046 ns
   * - slowest chain output at slow (Liberty, smallest load)
     - 4.479 ns (``east_bnd_data[23]``)
     - 4.117 ns (``east_bnd_data[19]``)
   * - port registers at slow, skew
     - 2.419 to 2.650 ns, 0.437 ns
     - 2.263 to 2.556 ns, 0.444 ns
   * - clock slew at typical
     - 99.5 ps
     - 204.75 ps at two pins
   * - power, clock network, idle
     - 38.885, 14.202, 11.876 mW
     - 38.456, 13.821, 11.612 mW
   * - row verdict, row setup WNS at slow
     - SIGNOFF FAIL, -0.102 ns
     - SIGNOFF FAIL on ``levels``, +0.195 ns
   * - row control mutants
     - 65%
     - 70%
   * - strict deck, memory and other input
     - 201.2, 200.5
     - 200.9, 200.2


Not run
-------

- A repair of the two clock pins over the slew limit, and so the macro's SIGNOFF PASS.
- ``make release`` and ``make handoff``, which need a design that signs off.
- The damaged inputs of the own checks at ``f2e508a``.
- The row's release run.

