Clock balancing from the top of the tree
========================================

The routed layouts of the first full pass missed the clock window. Run ``second_signoff`` put the port registers
of ``clk`` at 2.445 to 2.865 ns at the slow corner (window 2.0 to 2.7 ns), and on the frozen RTL the ECO's skew
pull delayed 1,457 leaves and rerouted 9,421 nets, which left 0.605 ns of skew. The tree was taken apart on the
placed database of the closure run (RTL of the new freeze, Metal5 core straps), at the slow corner with placement
parasitics and clock wires estimated on Metal4. Each variant ran the stages 4_1 and 4_2 from the same
``3_2_place.odb``.

Where the arrivals come from
----------------------------

After the tree builder (4_1) the arrivals were grouped by the clock gate above each flip-flop.

.. code-block:: text

   clock clk: flops 10489 at 1.825 to 2.612 ns (mean 2.194, skew 0.787), port registers 289 at 1.838 to 2.092 ns

   group                                   sinks  gate CLK  flops (ns)       levels
   ungated                                  2315     -      1.825 to 2.191   14-15
   u_region_stats.u_result_gate              117   1.648    2.534 to 2.567   17
   u_region_stats.u_hold_gate                107   1.649    2.498 to 2.560   17
   u_normal_datapath.u_out_gate              107   1.594    2.396 to 2.457   17
   u_normal_datapath.g_phase[3]              459     -      2.270 to 2.612   16-17
   u_read_scheduler.u_depth_probe.u_window   412   1.165    1.912 to 2.059   13-14

The builder balances each net on its own. The ungated flip-flops sit 14 to 15 cells below the pin and arrive
about 0.4 ns before the gated ones, which are 16 to 17 cells deep: the branch to the gates, the gate itself
(``sg13g2_lgcp_1``, the only size) driving the root buffer of its net, and the tree below. The placement of the
gates was not the cause. Moving each of the 138 gates to the centre of its sinks (171 um on average) left the
latest flip-flop at 2.622 ns against 2.612 ns, so the move was not kept.

The balancing of the first pass padded every leaf buffer on its own. About 1,200 leaf groups each took two to
four ``sg13g2_buf_2``, counted at 0.15 ns each, but a buffer driving the input of a leaf buffer (about 20 fF)
takes 0.24 ns, and its slow edge slows the leaf buffer after it. The groups overshot, and the latest port
register moved from 2.61 ns to 2.89 ns.

Fix
---

``flow/barbtail/clock_balance.tcl`` now balances from the top down: the clock gates by their latest flip-flop,
then subtrees three, two and one level above the leaves by their latest flip-flop, and last the leaves by their
mean. Long delays take ``sg13g2_dlygate4sd3_1`` (0.6 to 0.7 ns for 16.3 um2) and the rest ``sg13g2_buf_2``,
each counted at what it gives into a leaf buffer with the slew penalty of the next cell (0.80 and 0.30 ns), and
every pass rounds down. The target moved from 2.45 ns to 2.35 ns, 0.1 ns below the window's centre, since the
extracted port registers came about 0.1 ns later than the estimate in run ``second_signoff`` (mean 2.437 ns after
repair against 2.534 ns routed, skew 0.481 ns against 0.514 ns).

.. list-table:: ``clk`` after balancing (4_2), slow corner, placement estimate
   :header-rows: 1

   * - variant
     - flip-flops (ns)
     - skew (ns)
     - port registers (ns)
     - balancing cells
     - their area (um2)
     - their power (mW)
   * - leaves only, 0.15 ns a buffer, target 2.45 ns (first pass)
     - 2.343 to 2.917
     - 0.575
     - 2.350 to 2.891
     - 2,672
     - 24,240
     - 5.78
   * - top down, 0.24 and 0.72 ns, target 2.45 ns
     - 2.318 to 2.770
     - 0.451
     - 2.372 to 2.663
     - 380 on clk (stopped in the hclk pass)
     - not read
     - not read
   * - top down, 0.30 and 0.80 ns, target 2.45 ns
     - 2.318 to 2.770
     - 0.451
     - 2.372 to 2.617
     - 445
     - not read
     - not read
   * - top down, 0.30 and 0.80 ns, target 2.35 ns (kept)
     - 2.249 to 2.642
     - 0.393
     - 2.303 to 2.555
     - 265
     - 2,404
     - 0.52

The power is the tool's figure at the slow corner with the clocks' own activity, read from
``reports/4_2_clock_balance_power.txt``. It compares the variants and does not stand for the bench workload. The
clock group of the whole design fell from 32.3 to 28.5 mW on the same basis. The memory lead stays at 0.98 ns and
``hclk`` at 0.279 ns of skew. The first top-down run stopped in the ``hclk`` leaf pass, right after insert_buffer
warned that a net had a single load (RSZ-0069); such a net now takes the buffer on the whole net.

The difference between the estimate and the extracted figures of this tree, and the checks after global and
detailed routing, are in ``runs/closure.rst``.
