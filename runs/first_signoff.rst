First whole sign-off of the macro
=================================

The first routed database of the macro (``6_final`` built straight from detailed routing, before any ECO) went
through ``signoff run signoff/barbtail.toml`` whole. The run took 63 minutes, most of it in DRC. Of 30 checks 23
passed and seven failed.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ahb_hreadyout, ahb_hresp
   FAIL  electrical   4 of 19 items passed
         fail slew/func/slow_1p08V_125C: 8 pins over; worst u_region_stats.u_bank_b.u_macro/A_DIN[44] 0.8181 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 20 pins over; worst u_region_stats.u_bank_b.u_macro/A_DOUT[29] 79.4 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_config_cdc.arrived_clk/X 16 (at most 8)
   FAIL  slack        37 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.014702 ns (at least 0), east_res_ready to u_chain_result.payload[16]$_DFFE_PP_/D
         fail hold/func/fast_1p32V_m40C: -0.012714 ns (at least 0), west_bnd_valid to u_chain_boundary.west_data[22]$_DFFE_PP_/D
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal2: 2 ... ahb_hwdata[23] at 874.105 2029.190 um, ahb_hwdata[28] at 878.905 2029.190 um
   FAIL  rtl          5 of 6 items passed
         fail registers: 110 of 11470 registers' next states differ from the RTL: u_region_stats.flight_op[0], u_region_stats.result[0], ...
   FAIL  drc          3 of 4 items passed
         fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (874.28, 2029.19) in barbtail, (879.08, 2029.19) in barbtail
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for barbtail: run once with --record, and commit it

Bench, gate-level simulation, coverage, mutants, equivalence with the synthesized netlist, crossings, placement,
antennas, the grid, static IR drop, power (68.5 mW), LVS and every constraint check passed.

Causes and fixes
----------------

Structure
   The register file answers every transfer at once with OKAY and reads only whole words, so two outputs are
   constant and six address, size and transfer bits are unread, as the interface specifies. The configuration
   now lists them under ``[[allow]]`` with that reason.

Electrical and slack
   The east statistics bank drives its read data 0.3 to 0.5 mm to the capture registers, and the placement
   estimate had not flagged the load. Five small gated nets of ``hclk`` had one buffer for sixteen sinks. The
   two slack misses are chain ports, by 15 and 13 ps. The ECO stage ``5_3_eco`` was added: it extracts the
   routed database in a session of its own, splits every clock net of more than eight sinks, runs
   ``repair_design`` and ``repair_timing`` for setup and hold on the extracted parasitics, and reroutes the nets
   that changed.

Routing and DRC
   The two Metal2 markers are the same two places, where the wires of ``ahb_hwdata[23]`` and ``[28]`` leave
   their pins at the north edge. The ECO stage reroutes every net that had a router marker, and its detailed
   route ended with no violation.

rtl
   Synthesis recoded the unreset register ``u_region_stats.flight_op`` to one-hot, dropped the bit that nothing
   reads and left two bits whose codes no longer match their RTL names, so the register-by-register comparison
   found the operation bit and the 108 result bits that depend on it different. A comparison of
   ``region_stats`` alone proved all 1132 points once the register was marked ``fsm_encoding = "none"``, and
   left ``flight_op[0]`` unproven without it. The RTL now carries that attribute, which needs a new synthesis and
   layout. The nine undecided ``map_roots`` bits are proved in the same comparison of ``region_grower``, and
   ``pair_header[23]`` is a constant flip-flop that synthesis removed.

Clock skew
   The routed skew over the ``clk`` flip-flops was 0.525 ns at the slow corner against the 0.5 ns limit
   (checks/clock_tree.tcl), because the latest ungated leaves moved from 2.72 ns at placement to 2.89 ns once
   routed. The ECO stage delays every leaf of ``clk`` that is more than 0.45 ns ahead of the latest one; on this
   database it delayed 441 leaves.
