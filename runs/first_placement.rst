First placement of the full-size macro
======================================

The whole RTL was synthesized with ORFS and taken through the project's stages to detailed placement, with
``NUM_MULTIPLIERS`` at its default. Timing is at the slow corner (1.08 V, 125 C) with 5% derates early and late,
ideal clocks and parasitics estimated from placement.

Size
----

Synthesis gave 115,492 cells, of which 59,833 are ABC buffers, so 55,659 without them (6 memories, 11,267 flops,
138 clock gates). At the floorplan the buffers were removed and every tied pin got its own tie cell (734 low,
9,235 high, most of them on the reset pins of flops that have no reset), which left 65,615 instances and
1,031,907 um2 of cells beside 695,207 um2 of memories. At 56% the core is 1833.60 x 1682.10 um, and the die
1848.96 x 1697.22 um.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - clk WNS (ns)
     - clk TNS (ns)
     - overflow
     - run time (s)
   * - 1_synth
     - 115,492
     -
     -
     -
     -
     - 95
   * - 2_1_floorplan
     - 65,615
     - 56.0%
     - -17.887
     - -12,568
     -
     - 14
   * - 2_2_pins
     - 65,615
     - 56.0%
     - -17.887
     - -12,568
     -
     - 6
   * - 2_3_scan
     - 65,615
     - 61.3%
     - -18.096
     - -12,892
     -
     - 6
   * - 2_4_grid
     - 65,615
     - 61.3%
     - -18.096
     - -12,892
     -
     - 10
   * - 3_1_global_place
     - 71,376
     - 62.8%
     - -0.663
     - -34.907
     - 6,858
     - 440
   * - 3_2_place
     - 73,889
     - 63.5%
     - -0.682
     - -38.870
     - 0
     - 154

The slack before global placement is that of the unbuffered netlist, since the ABC buffers are gone and no repair
has run. Scan replacement adds 16% to the cell area. The overflow at global placement comes from a global route
with 20 congestion iterations that is allowed to overflow, and the same route after detailed placement ends with
none (555,971 of 1,758,343 track resources used, 31.6%, most of them on Metal2 and Metal3).

Scan enable
-----------

The first detailed placement (``first_placement``) left 11,405 scan-enable pins with a slew of 238 ns:

.. code-block:: text

   u_integral_builder.count_slot[0]$_DFF_P_/SCE    2.51  238.28 -235.77 (VIOLATED)

The functional constraints hold ``scan_en`` and ``test_mode`` at 0 by case analysis, and repair_design leaves a
constant net alone, so the 11,405-pin net was never buffered. The place stage now frees both ports while
repair_design runs and then reads the constraints again (``scan_enable_repair``). repair_design then inserted
2,513 buffers in 442 nets, and only one slew miss is left, on ``A_ADDR[2]`` of the odd integral bank, at its own
0.60 ns limit.

.. list-table::
   :header-rows: 1

   * - run
     - clk WNS (ns)
     - clk TNS (ns)
     - slew misses
     - cells
   * - first_placement
     - -0.687
     - -38.996
     - 11,406
     - 71,865
   * - scan_enable_repair
     - -0.682
     - -38.870
     - 1
     - 73,889

Worst paths
-----------

117 endpoints miss on ``clk``. The worst ones are in two groups, both inside one cycle of logic:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - ``u_read_scheduler.slot_pending[4]``
     - ``u_read_scheduler.u_depth_probe.request_word[12]``
     - -0.682
   * - ``u_chain_result.send_active``
     - ``u_chain_result.arbiter_data[23]``
     - -0.681
   * - ``u_read_scheduler.slot_pending[4]``
     - ``u_read_scheduler.u_depth_probe.request_word[9]``
     - -0.665
   * - ``u_read_scheduler.head``
     - ``u_normal_datapath.box_sum[41]``
     - -0.538

No timing repair has run yet, and the clock tree, hold, routing and DRC are later stages, so the table of runs has
no hold or DRC figure for this run. The floorplan check passes on both placed databases, with 8 whole chains of
1,492 (six), 1,491 and 824 flops.
