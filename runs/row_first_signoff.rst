First whole sign-off of the row
===============================

``barbtail_row`` was built on the views of the macro of run ``second_signoff``, with the derated check arcs:
four instances abutted at x = 40.32 + 1561.44 i um on a 6326.40 x 2113.02 um die, 629 port and distribution
cells, 1,445 hold delay cells at the chain-end inputs and the ports, 701 antenna diodes, and a detailed route
with no violation. ``make check-row`` passed all 12 items: no gap between neighbours, all 60 east chain pins of
each instance on their neighbour's west pins, every port placed.

``signoff run signoff/barbtail_row.toml`` passed lock, size, equiv, structure, design, antenna, placement, grid,
rtl, slack (24 of 24), electrical, corners, clocks, constrained, macros, routing, bench, power, coverage, IR drop,
LVS and DRC, and failed these:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 180 of 2870 loaded nets have no or partial parasitics (unrouted or open?): bnd_data\[24\], ...
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 8 crossings with no [[crossing]] entry: hresetn[3] (asynchronous) to u_strip3.hresetn (clk+hclk), rst_n[3] ...
   FAIL  exceptions   2 of 3 items passed
         fail paths: 6 of 23 exceptions match no path in any mode: set_max_delay at constraints/barbtail_row_func.sdc:114, ...
   FAIL  sdc          20 of 21 items passed
         fail load/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives load_ff (the SDC has 20)
   FAIL  gatesim      0 of 10 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL in test workload
   FAIL  mutants      0 of 2 items passed
         fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
         fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL barbtail_row (not signed off): 22 passed; failed: mutants, gatesim, crossings, parasitics, sdc, exceptions, levels

The 180 nets without parasitics are the chain links between abutted instances, which join pin to pin with no
wire by design. The crossing entries for the instances' reset pins, the removal of the six clock-crossing
exceptions (the crossings lie inside the instances, whose views hide them) and the func-mode load of scan_out
are in the configuration and constraints since, and were not rerun as a whole. On the views of the frozen
layout the two remaining exceptions from ``clk`` to ``hclk`` matched no path either (``signoff --early``), so
the row's constraints now carry no crossing exception at all. The gate-level runs of the row bench fail
from random starts on both netlists, while the same bench passes on the RTL:

.. code-block:: text

   ERROR 4255 cycle 0: depth_ready of strip 1 during its core reset
   ERROR 292443700 cycle 34365: strip 3 register 080 reads 00000005, expected 00000002

The bench asserts the resets and starts checking ``depth_ready`` in the same instant, and its expected lost-link
count assumes one order of the four reset releases, which the row's reset buffers change. Neither has been traced
to the cycle yet, so both stay open. DRC passed after 36 minutes. The mutant draw of the row puts its faults in
the four instances, where the row bench, with one workload per run, misses a third of them; the survivors are
listed by the run and need tests of their own. The whole run took 56 minutes.
