Closure of the frozen RTL
=========================

The run ``closure`` rebuilt the macro from the RTL of the second freeze (the early start count of the integral
builder registered, commit ``a9166a0``) through every stage, with the fixes of the review of the first full pass
in the stage where each miss arose. Its stages ran on 8 threads on this machine.

.. list-table:: Stages (slow and fast corners in one session, clocks propagated from the tree on)
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - 1_synth
     - 173
     -
     -
     - 2.23 mm2 of cells with the synthesis buffers, 118,440 cells
   * - 2_1 to 2_4, floorplan to grid
     - 70
     -
     -
     - outline held at 1546.08 x 2014.74 um (56.0%), Metal5 core straps in a grid of their own
   * - 3_1_global_place
     - 931
     -
     -
     - scan stitched into 8 chains (1499 x6, 1495, 824)
   * - 3_2_place
     - 326
     - +0.038 (ideal clocks)
     -
     - 124 input and 101 output port buffers, repair with 20% margins, overflow 0, 63.3%
   * - 4_1_clock_tree
     - 77
     -
     -
     - ``runs/clock_balance.rst``
   * - 4_2_clock_balance
     - 745
     - -0.343
     - -0.347
     - 265 balancing cells
   * - 4_3_repair
     - 414
     - +0.006
     - +0.025
     - 584 hold buffers, 68.8%
   * - 5_1_global_route
     - 555
     - -0.027
     - +0.044
     - overflow 0, 0 antenna nets after 5 rounds at a ratio margin of 40
   * - 5_2_detail_route
     - 3264
     - +0.137 (stage report)
     -
     - 0 violations, 17 antenna nets after the first route, 0 after one repair round
   * - 5_3_eco
     - 2397
     - +0.005
     - +0.051
     - on its own extraction: 0 leaves delayed, 14 clock fanout splits, 1 memory pin buffered, 472 nets
       rerouted, 6 antenna nets repaired in one round, 2 markers (one place) left
   * - 5_4_patch
     - 183
     -
     -
     - core Metal5 straps cut at the other supply, one notch filled
   * - 6_final
     - 227
     -
     -
     - GDS 96 MB

Global route and the Metal5 straps
----------------------------------

Global route finished with no overflow, and Metal5 carried 13.3% of its capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          211668        139142           65.74%             0 /  0 /  0
   Metal3          384598        200781           52.21%             0 /  0 /  0
   Metal4          510946        174524           34.16%             0 /  0 /  0
   Metal5          638526         85065           13.32%             0 /  0 /  0

The straps take about 5% of the horizontal Metal5 tracks, and their routing cost did not show as congestion.

Supply short at the Metal5 straps
---------------------------------

The first sign-off run of this database failed ``routing`` and ``lvs`` on one short between VDD and VSS:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1429 s
           fail shorts: 1 shorts: VDD to VSS on Metal5 at 65.480 858.265 um
   FAIL  lvs          11 of 12 items passed, 1984 s
           fail shorts: 1 shorts: VDD [FILLER_532_2125/VDD (1029.60, 2020.41)] with VSS [...]

Each 2 um strap of the second core grid lay 0.21 um over the Metal5 landing (0.62 um tall) of the via stacks
that join the rail of the other net, just below the strap's edge, to the TopMetal1 straps. pdngen builds the two
grids apart and checks neither against the other, so 387 landings overlapped a strap, at every crossing of a
strap with a TopMetal1 strap of the other net. The stage ``5_4_patch`` cuts every core Metal5 strap 0.5 um clear
of each shape of the other net on Metal5 and drops three end pieces that had no via of their own, after which
``check_power_grid`` finds every shape of VDD and VSS connected and no landing lies within 0.21 um of a strap of
the other net. Setting the straps between the rails in the grid stage would avoid the cuts, but needs the whole
layout again and was left for the next rebuild.

Router markers
--------------

The ECO's reroute left one marker, a Metal2 spacing of ``scan_out[4]`` with itself where its route enters the
pin (0.30 um wide) with a 0.20 um wire and jogs 0.14 um below the pin's edge. Two more detailed routes gave the
same shapes. The patch stage fills the notch with a rectangle of the net's own wire, and the router's check then
reads no marker around it.

Clock tree on extracted parasitics
----------------------------------

``make clock-check`` on the final database, each corner in a session of its own:

.. list-table:: ``clk``
   :header-rows: 1

   * - corner
     - flip-flops (ns)
     - skew (ns)
     - port registers (ns)
     - memory lead (ns)
   * - slow
     - 2.272 to 2.634
     - 0.362
     - 2.339 to 2.623
     - 1.192
   * - typical
     - 1.467 to 1.723
     - 0.257
     - 1.524 to 1.713
     - 0.761
   * - fast
     - 1.021 to 1.214
     - 0.192
     - 1.061 to 1.210
     - 0.517

Against the estimate after repair (4_3, clock wires on Metal4), the extracted arrivals at the slow corner came
0.044 ns later at the earliest flip-flop, 0.004 ns later at the latest, 0.048 to 0.078 ns later at the port
registers, and the memories 0.07 to 0.24 ns earlier. Skew fell from 0.402 to 0.362 ns. The ``hclk`` flip-flops
arrive at 1.438 to 1.737 ns (skew 0.299 ns). The ECO delayed no leaf.

Sign-off
--------

The whole run of ``signoff/barbtail.toml`` on the final database, after the strap cuts, took 93 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 349 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  lvs          12 of 12 items passed, 1761 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS barbtail: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS ``func`` (ns)
     - +0.008
     - +2.119
     - +2.789
   * - hold WNS ``func`` (ns)
     - +0.177
     - +0.103
     - +0.037
   * - setup WNS ``shift`` (ns)
     - +6.026
     - +7.063
     - +7.641
   * - hold WNS ``shift`` (ns)
     - +0.177
     - +0.103
     - +0.037

Router markers 0, DRC 0, LVS clean, no antenna net, IR drop 0.07% (0.82 mV) on VDD and 0.05% on VSS. Power with
the bench's workload at the typical corner is 61.8 mW, 28.7 mW of it in the clock network (69.0 and 35.9 mW in
run ``second_signoff``). 80,831 placed cells cover 69.0% of the core with the memories. Coverage 98.5% of lines
and 98.2% of branches, mutants 90% of the draw and 90% of the control mutants. The ``[[rebuilt]]`` comparison of
the committed views was added to the configuration after this run had read it. A partial run of that check alone
(``--only rebuilt``) passed 4 of 4 items on the same views.

The setup margin at the slow corner is small. The worst path runs from ``u_chain_boundary.own_read`` through
about 40 logic levels to ``u_chain_boundary.pair_count[10]``, launched at 2.525 ns and captured at 2.156 ns on
the estimate after global route, and it was the worst endpoint from placement on.
