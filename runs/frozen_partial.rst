Layout of the frozen RTL
========================

The frozen RTL (the ``fsm_encoding`` attribute on ``u_region_stats.flight_op``) went through the whole flow
again with the ECO stage of commit ``ba3ddb5``, which adds port buffers, buffers beside memory pins over their
limits and a skew pull to within 0.4 ns of the latest leaf. The ECO stage took 42 minutes: it delayed 1,457
early ``clk`` leaves towards 2.625 ns, buffered 18 memory pins and 144 ports, and rerouted 9,421 nets, leaving
one router marker and three nets over the antenna ratio after its single antenna round.

A partial sign-off run (``signoff run --only rtl,equiv,electrical,slack,routing,antenna,structure,placement,sdc,
constrained,clocks,exceptions,macros,parasitics,corners,grid,size``) took 9 minutes. DRC, LVS, power, IR drop,
gate-level simulation, mutants and the bench were not run on this database.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 3 nets break an antenna rule: net21610 on Metal4 at u_region_grower.own_last_record[0]$_DFF_P_/D (ratio 340.01, at most 200.00), ...
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.26231 ns (at least 0), depth_valid to u_integral_builder.early_sofs[11]$_DFFE_PN0P_/D; 5 of 23102 endpoints miss, by 0.8995 ns in all
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal2: 1 ...: ahb_hwdata[0] at 851.545 2025.410 um
   open  electrical   1 slew (A_DIN[42] 0.6128 ns, at most 0.5952), 2 capacitance (A_DOUT[5] 68.37 fF, A_DOUT[12] 66.27 fF, at most 64)
   PASS  rtl, equiv, structure, placement, grid, parasitics, corners, macros, constrained, exceptions, clocks, sdc, size

The comparisons with the RTL and with the synthesized netlist now pass, so the attribute removed the renamed bits
that the two earlier runs reported.

.. list-table::
   :header-rows: 1

   * - figure
     - second_signoff
     - frozen_partial
   * - setup slack, slow (ns)
     - +0.107
     - -0.262
   * - hold slack, fast (ns)
     - +0.025
     - +0.018
   * - ``clk`` skew at slow, all flip-flops (ns)
     - 0.514
     - 0.605
   * - ``clk`` port registers at slow, mean (ns)
     - 2.534
     - 2.569
   * - memory lead at slow (ns)
     - 1.166
     - 1.275
   * - memory pins over slew or capacitance
     - 27
     - 3
   * - ports without a buffer
     - 64
     - 0
   * - router markers, antenna nets
     - 0, 0
     - 1, 3
   * - placed cells
     - 83,363
     - 84,866

The setup miss is the early start counter of the integral builder, whose increment follows the ``depth_valid``
input in the same cycle. After the clock tree this layout had it at -0.38 ns, and neither repair closed it. The
skew pull made the skew worse here: it delayed three times as many leaves as on the earlier layout, and the
reroute of 9,421 nets moved the latest leaves from 2.925 to 3.070 ns. A pull that is measured again after the
reroute, or one that also shortens the latest leaves, is the next step. The antenna nets and the marker at the
``ahb_hwdata[0]`` pin need a second antenna round and a reroute of that net.
