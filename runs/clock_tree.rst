Clock tree of the macro
======================

The first tree was the tree builder's own, run on the placed database of the earlier outline with the clock
gates left to it. It reached the flip-flops of ``clk`` between 3.1 and 3.7 ns at the slow corner, too late for
the planned window of 2.0 to 2.7 ns at the port registers. The clock path showed where the time went: the port
drove about 800 um of wire to the first buffer at the core centre (0.37 ns with a 0.56 ns slew), seven delay
buffers then held the ungated registers back to meet the gated branches, and below them the tree had about
sixteen buffer levels at 0.11 to 0.13 ns each.

.. code-block:: text

   0.373  ^ clk (in)                         slew 0.562
   0.661  ^ delaybuf_168_clk/X (sg13g2_buf_16)
   ...
   1.463  ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
   ...
   3.261  ^ clkbuf_leaf_426_clk_regs/X (sg13g2_buf_16)

The tree is now built in three stages on the database of the 1.3 to 1 outline.

1. A trunk of five ``sg13g2_buf_16`` carries ``clk`` from its north pin to the core centre, one every 350 um or
   less. At the centre it splits into four branches, each behind a pair of inverters because the tree builder
   skips a net that a buffer drives: the 2,314 ungated flip-flops, the eight clock gates of 200 flip-flops or more
   (the phase registers of the normal datapath, its multiplier operands and the window of the depth probe), the
   other 113 gates, and the six memories. The builder gets every branch and every gated net by name, with
   clusters of eight for the fanout limit and buffers every 250 um.
2. Balancing. The builder does not balance the gated branches against each other or against the ungated one, so
   each group of flip-flops that arrives more than 0.1 ns before the target gets buffers ahead of its own clock
   gate, then ahead of its own leaf buffer, and the cells are legalized after each pass. The target is the
   planned 2.35 ns plus that tolerance. Groups that arrive later keep their arrival.
3. Setup and hold repair with the scan paths free, so that shift hold is repaired with the functional paths.

A first balancing that aimed at the latest leaf (2.716 ns) and rounded the buffer count to the nearest added
4,746 buffers and left a skew of 0.85 ns, because the buffers were measured on top of their drivers and moved on
legalization. Aiming at 2.45 ns, rounding down and legalizing after each pass needed 2,169.

.. list-table:: ``clk`` at the slow corner, placement parasitics (Metal4 for clock wires)
   :header-rows: 1

   * - database
     - flip-flops (ns)
     - skew (ns)
     - port registers, mean (ns)
     - memories ahead of the flip-flop mean (ns)
   * - stock tree, earlier outline
     - 3.10 to 3.73
     - 0.63
     - not measured
     - not measured
   * - after the tree builder (4_1_clock_tree)
     - 1.844 to 2.716
     - 0.872
     - 2.083
     - 0.804
   * - after balancing (4_2_clock_balance)
     - 2.339 to 2.821
     - 0.483
     - 2.448
     - 0.905
   * - after repair (4_3_repair)
     - 2.322 to 2.803
     - 0.481
     - 2.437
     - 0.897

``hclk`` has no trunk, because its pin sits beside the register file. Its 824 flip-flops arrive at 1.619 to 1.867
ns after balancing (skew 0.247 ns).

After the repair stage the placement estimate gives a setup slack of -0.004 ns and a hold slack of +0.038 ns over
both corners. The skew of 0.48 ns leaves little of the 0.5 ns limit, and the routed figures come from
checks/clock_tree.tcl on the extracted database.
