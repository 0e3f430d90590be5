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
