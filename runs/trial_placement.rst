Placed timing of the trial netlist
==================================

The first placements of the whole RTL missed the core clock by up to 0.68 ns at the slow corner, with ideal
clocks, 5% derates and 0.255 ns of setup uncertainty. The misses were in three groups, all single-cycle logic that
the RTL had packed too deep:

.. code-block:: text

   u_read_scheduler.slot_pending[4] -> u_read_scheduler.u_depth_probe.request_word[12]   -0.682  (slack)
   u_chain_result.send_active       -> u_chain_result.arbiter_data[23]                   -0.681
   u_read_scheduler.head            -> u_normal_datapath.box_sum[41]                     -0.538

The first is the scheduler's slot lookup, hit test, queue push and probe request in one cycle, about 40 gate
levels. The second selects one of three 16-word packet buffers into the arbiter register with a select of large
fanout across the buffers. The third drives the slot select of about 380 corner bits across into the datapath and
through the box-sum adders, behind a chain of twelve buffers on ``head``.

Each decision now comes from a register set one cycle earlier (the next slot's lookup state, the buffer select and
the corner select), so the three cones end at a register instead of running on into the next unit. The function
is unchanged: both benches pass with the same words and records, the workload still runs at 5.99 cycles a point,
and the mutant check still passes. The place stage also gained a setup repair after ``repair_design``. On the
placed database of the run before the RTL change (``r2``, -0.585 ns) a trial ``repair_timing`` alone reached
-0.064 ns in about a minute.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - clk WNS (ns)
     - clk TNS (ns)
     - failing endpoints
     - placed cells
   * - ``scan_enable_repair``
     - before the fixes
     - -0.682
     - -38.870
     - 117
     - 73,889
   * - ``current_rtl_placement``
     - part of the fixes, no setup repair
     - -0.296
     - -0.912
     - 6
     - 73,796
   * - ``trial_placement``
     - commit b065e72, setup repair in the place stage
     - +0.303
     - 0.000
     - 0
     - 74,654

In ``trial_placement`` no slew, capacitance or fanout limit is missed, the global-route estimate after detailed
placement has no overflow, and the worst ``hclk`` path (into the AHB staging registers) keeps 8.9 ns. Hold was not
judged: the clocks are still ideal, and the clock tree is a later stage.
