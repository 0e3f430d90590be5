Second whole sign-off of the macro
==================================

The ECO stage ``5_3_eco`` ran on the first routed database before this run. It delayed 441 early ``clk``
leaves towards 2.54 ns on the extracted parasitics, split ten clock nets of more than eight sinks, repaired
slew, capacitance, setup (one cell resized) and hold (nine buffers), and rerouted 2,224 nets in 26 minutes,
ending with no router violation and no antenna violation.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 4060 s
   PASS  lvs          12 of 12 items passed
   FAIL  electrical   10 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst u_region_stats.u_bank_b.u_macro/A_DIN[34] 0.8425 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 20 pins over; worst u_region_stats.u_bank_b.u_macro/A_DOUT[29] 79.44 fF (at most 64)
         fail port_buffers: 64 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[2], ...
   FAIL  equiv        5 of 6 items passed
         fail registers: 109 of 11312 registers' next states differ from the synthesised netlist: u_region_stats.flight_op[0], ...
   FAIL  rtl          5 of 6 items passed
   SIGNOFF FAIL barbtail (not signed off): 26 passed; failed: equiv, rtl, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - first_signoff
     - second_signoff
   * - setup slack, slow (ns)
     - -0.015
     - +0.107
   * - hold slack, fast (ns)
     - -0.013
     - +0.025
   * - router violations, DRC markers
     - 2, 2
     - 0, 0
   * - clock fanout misses
     - 5
     - 0
   * - ``clk`` skew at slow, all flip-flops (ns)
     - 0.525
     - 0.514
   * - power (mW)
     - 68.5
     - 69.0
   * - static drop, VDD
     - not read
     - 0.08%

The slew and capacitance misses at the east statistics bank remained: ``repair_design`` buffered those nets, but
away from the memory, so the long wire stayed on the memory's side. The ECO stage now puts a buffer beside every
memory pin that the extracted timing finds over its limit (27 on this database), and buffers every data port.
equiv and rtl fail here because this database was synthesized before the RTL freeze changed the code of
``flight_op``: the sign-off command resynthesized the frozen RTL for equiv and found the same 109 registers that
rtl reports. The skew pull of the ECO stage moved the early leaves as aimed (2.431 ns) while the latest leaves
moved from 2.890 to 2.945 ns, so the stage now aims 0.05 ns higher.
