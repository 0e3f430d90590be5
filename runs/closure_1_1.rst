Run closure_1_1
===============

Run ``closure_1_1`` rebuilt the macro of release 1.1 from the RTL of commit ``c5e8089`` through every stage with
the flow of commit ``a107385``, on 8 threads beside other work. The stages took 2 h 36 min:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 148
     - 194 clock gates (138 of the RTL, 56 of synthesis), 544 of 11,318 flip-flops ungated
   * - floorplan to grid
     - 66
     - 56 synthesized gates moved to ``scan_en``; Metal5 straps between the rails, no spacing or via fault
   * - global placement and placement
     - 912
     - setup WNS -0.034 ns in the placement estimate
   * - clock tree
     - 72
     - 14 nets of more than eight sinks split; flip-flops at 1.789 to 2.701 ns
   * - balancing
     - 868
     - 529 balancing cells (4,799 um2); flip-flops at 2.253 to 2.702 ns, skew 0.449 ns, port registers 2.265 to
       2.495 ns, memory lead 0.950 ns (placement estimate, slow corner)
   * - repair
     - 319
     - setup WNS +0.090 ns, hold +0.043 ns
   * - global route
     - 422
     - no overflow, setup WNS -0.001 ns, hold +0.059 ns
   * - detailed route
     - 4,350
     - 3 router markers at ``scan_in[3]`` on Metal2, two antenna repair rounds
   * - ECO
     - 1,972
     - no leaf delayed (latest 2.776 ns on the extracted parasitics), 2 memory pins buffered, 726 nets rerouted,
       router and antenna clean, setup WNS +0.176 ns, hold +0.050 ns
   * - patch and final
     - 267
     - no patch needed, GDS of 86.6 MB

The first ECO stopped on ``clknet_1_1_0_clk_large_gates``, which drives five clock loads and four diodes from the
router's antenna repair. The ECO now reports such a net and leaves the diodes to the sign-off's electrical check,
which counts a diode as capacitance and not as fanout.

The abstract's pin shapes equal those of release 1.0 pin for pin (249 pins), apart from the antenna lines, and the
pin table of the integration notes came out unchanged.

The whole sign-off run gave SIGNOFF FAIL with 28 checks passed, DRC and LVS clean among them. Three failed:

- ``clocks``: ``slew/func/typ_1p20V_25C: 189.06 ps (at most 150), u_region_grower.eq_write_data[0]$_DFF_P_/CLK;
  4 of 11361 pins over``. The four flip-flops hang on ``clk_delay_30228258``, a ``sg13g2_buf_2`` that the leaf
  pass put ahead of several flip-flop pins of a mixed driver at once. A delay ahead of more than one pin needs a
  stronger cell than the single-pin delays.
- ``parasitics``: ``1 of 77747 loaded nets have no or partial parasitics (unrouted or open?): net23671``. In the
  typical SPEF the pin ``A1`` of one ``sg13g2_o21ai_1`` of that net joins a node that no resistor ties to the
  rest of the net, while ``routing`` (6 of 6) and ``lvs`` (12 of 12) find the net whole.
- ``record``: ``cell_area_um2: 1.3935e+06, recorded as 1.4544e+06`` and ``excepted_endpoints: 6512, recorded as
  6504``, the figures of 1.0 that the earlier partial ``--record`` run had not rewritten.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure`` (1.0)
     - ``closure_1_1``
   * - setup WNS ``func`` slow, typical, fast
     - +0.008, +2.119, +2.789 ns
     - +0.178, +2.366, +2.947 ns
   * - hold WNS ``func`` slow, typical, fast
     - +0.177, +0.103, +0.037 ns
     - +0.179, +0.102, +0.032 ns
   * - setup and hold WNS ``shift`` at slow
     - +6.026 and +0.177 ns
     - +7.224 and +0.179 ns
   * - clock skew (sign-off), over flip-flops at slow (``make clock-check``)
     - 0.345, 0.362 ns
     - 0.454, 0.477 ns
   * - port registers at slow
     - 2.339 to 2.623 ns
     - 2.322 to 2.538 ns
   * - placed cells, cell area, utilization
     - 80,831, 1,454,374 um2, 69.0%
     - 77,813, 1,393,530 um2, 67.1%
   * - power at the workload, clock network
     - 61.8, 28.7 mW
     - 38.2, 13.8 mW
   * - static IR drop on ``VDD``
     - 0.07% (0.82 mV)
     - 0.05% (0.65 mV)
   * - router markers, DRC, LVS, antenna nets
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - mutants (all, control)
     - 90%, 90%
     - 90%, 90%
