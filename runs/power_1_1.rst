Power of release 1.1
====================

Release 1.0 drew 61.8 mW with the bench workload at the typical corner (run ``closure``), 28.7 mW of it in the
clock network, and 48.0 mW idle. Release 1.1 keeps the footprint, the pins and the function and lowers both. This
record takes 1.0 apart, gives each change with its cause, and compares the two releases.

Breakdown of release 1.0
------------------------

The clock network was read from the routed database of ``closure`` by ``flow/power/clock_network.tcl`` and
joined with the sign-off run's power of each instance by ``checks/clock_power.py``. Idle is the figure of
``checks/idle_power.sh`` on the same database (run ``idle_1_0``): 2,000 core cycles with every port quiet,
starting 500 cycles after the last transfer of a frame, configuration loaded, both clocks running.

.. list-table:: Clock network of 1.0 at the workload, typical corner
   :header-rows: 1
   :widths: 46 12 12

   * - Group
     - Cells
     - mW
   * - ``clk`` leaf buffers, ungated (``sg13g2_buf_16``)
     - 435
     - 10.470
   * - ``clk`` leaf buffers behind a gate (``sg13g2_buf_16``)
     - 1,877
     - 7.531
   * - ``clk`` upper tree, ungated
     - 117
     - 4.305
   * - ``clk`` upper tree behind a gate
     - 484
     - 2.903
   * - dummy loads of the tree builder
     - 1,181
     - 1.751
   * - balancing delay cells
     - 193
     - 0.577
   * - clock gates (``clk``)
     - 121
     - 0.283
   * - trunk and branch inverters
     - 13
     - 0.255
   * - memory clocks
     - 3
     - 0.175
   * - ``hclk`` network
     - 387
     - 0.441
   * - all
     - 4,811
     - 28.691

Every buffer of the tree was a ``sg13g2_buf_16``, since the builder took its list ``buf_8 buf_16`` and sized
each stage for the levels above the leaves. A leaf drives at most eight flip-flops within 50 um, about 25 fF, and
the internal power of the ``buf_16`` was most of the 24 uW that each ungated leaf drew. The builder also hung
1,181 dummy inverters on the tree to even out the loads, which the balancing stage does again with delay cells.

Of 11,313 flip-flops, 2,402 were ungated and drew 11.6 mW at the workload: the configuration copies (``cfg_front``
and ``u_config_cdc.cfg_committed``, 728 flops loaded once a frame), read-data capture registers of the SRAMs (the
integral banks' 126, the region statistics record's 108, the row buffer's and equivalence table's 36), and small
groups of handshake and packet registers. Of those, 1,790 had an enable in the netlist and 612 loaded every cycle.

Idle, 12 of the 138 clock gates stayed open, feeding 3,919 flip-flops, and the idle power was 48.0 mW (27.6 mW
clock network, 18.5 mW sequential). The normal datapath's six phase gates (3,099 flops) opened on one cycle in six
whatever the pipeline held, the multiplier pool's operand gate (565 flops) was always open, and so were the region
grower's three output slot gates (117 flops), which loaded whenever the slot was free.

.. list-table:: Enables of the largest gates, share of cycles high
   :header-rows: 1
   :widths: 52 12 14 12

   * - Gate
     - Flip-flops
     - Workload
     - Idle
   * - ``u_normal_datapath.g_phase[5].u_phase_gate``
     - 1,187
     - 0.165
     - 0.167
   * - ``u_normal_datapath.u_multiplier_pool.u_operand_gate``
     - 565
     - 0.989
     - 1.000
   * - ``u_normal_datapath.g_phase[2]`` to ``[4]`` (each)
     - 459 to 470
     - 0.165
     - 0.167
   * - ``u_read_scheduler.u_depth_probe.u_window_gate``
     - 412
     - 0.082
     - 0
   * - ``u_config_cdc.u_holding_gate``
     - 364
     - 0.000
     - 0
   * - ``u_normal_datapath.g_phase[0]`` and ``[1]``
     - 296, 222
     - 0.165
     - 0.167
   * - ``u_region_stats.u_result_gate``
     - 117
     - 0.075
     - 0
   * - ``u_region_grower.u_stat_gate``, ``u_first_gate``, ``u_last_gate``
     - 61, 32, 24
     - 0.998 to 1.000
     - 1.000
   * - ``u_config_cdc.u_status_gate`` and ``u_arrived_gate``
     - 69, 69
     - 0.128, 0.300
     - 0.128, 0.300

The full tables are written by ``make clock-power`` (``build/power/clock_power.txt``) and ``make idle-power``
(``build/power/idle/gate_enables.tsv``).

Changes
-------

Each change was judged at synthesis and at the clock-tree stages before the whole flow ran. The clock-tree trials
ran the project's tree and balancing stages on a placed database, with the power of the stage database estimated
from the workload activity of ``closure`` (placement parasitics, typical corner). That estimate read 62.4 mW and
29.2 mW of clock network on the database of ``closure``, against the sign-off run's 61.8 and 28.7 mW.

*Leaf buffers.* Trial ``cts_small_buffers`` built the tree of ``closure``'s placement from ``buf_4`` and ``buf_8``
with ``buf_4`` leaves and no dummy loads. The clock network fell to 15.1 mW in the estimate, but the deep gated
trees of the region statistics result and hold registers landed at 2.82 ns, 0.2 ns later than before, because
the stages above the gates had become ``buf_8``. Trial ``cts_leaf_resize`` kept the builder's tree and swapped
every leaf for a ``buf_4`` afterwards; the leaves of the memories and of long leaf nets then landed up to 0.3 ns
late (latest flip-flop 2.93 ns, a memory at 1.96 ns), and it was stopped. The change kept is the builder's list
``buf_8 buf_16`` for the upper levels with ``buf_4`` as the leaf buffer and no dummy loads (trial
``cts_buf4_leaves``): the flip-flops came out of the builder at 1.80 to 2.62 ns, as in ``closure``.

*Register groups.* 1,790 of the 2,402 ungated flip-flops had a load enable in the netlist. Synthesis now replaces
the enable multiplexer of every group of eight or more flip-flops on ``clk`` or ``hclk`` that shares an enable
with a ``sg13g2_slgcp_1``. At synthesis this added 56 gates and left 544 flip-flops ungated, at 0.4% less cell
area, because the multiplexers go. A first trial also gated flip-flops that already sat behind a gate of the RTL;
their branch arrived at 3.11 ns after the tree, two gate delays deep, so those keep their enables as logic.

*Read-data capture.* The 306 capture registers of the SRAMs loaded every cycle. An SRAM output changes only after
an access, so they now load in the cycle after one and are gated with the other groups. The locked bench passed
unchanged.

*SRAM clocks.* A trial gated each SRAM clock with its ``A_MEN``. The gate's delay took the memory lead from
0.89 ns to 0.51 ns at the tree stage, with one memory at 2.12 ns, while the SRAM Liberty views draw no internal
energy for a clock edge with ``A_MEN`` low. The SRAM gates were taken out.

*Idle datapath.* The normal datapath's phase gates opened one cycle in six and its operand gate every cycle,
whether or not the pipeline held a point, which made most of 1.0's idle power. A count now keeps the stages and the
operand registers running for twice the pipeline depth after the last point is offered, then closes them, and
opens them in the cycle a point is offered. The phase count keeps running, so a point is taken in the same cycle
as before. The region grower's output slots loaded whenever they were free; they now load only on the decision
that raises their valid.

*Balancing.* With more gates of few flip-flops the tree is of uneven depth. The balancing stage judged a group by
the flip-flops that lay the given number of levels below its driver, so a delay ahead of a driver also moved deeper
flip-flops below it (port registers reached 2.74 ns and the skew 0.504 ns in trial ``cts_five_branches``). It now
judges a group by its whole subtree and gives a leaf driver that also feeds buffers its delay on the flip-flop
pins alone, which brought the port registers to 2.20 to 2.37 ns (trial ``cts_subtree``). Single flip-flops on
such drivers still arrived at 2.10 ns, because a ``buf_2`` into one clock pin adds about 0.1 ns where the stage
counts 0.3 ns, so the skew read 0.590 ns. The stage now aims at most 0.3 ns below the latest flip-flop and ends
with buffers on the pins of the flip-flops still more than 0.45 ns early, one a round (37 and then 1 in
``closure_1_1``, whose tree came out at 2.253 to 2.702 ns with a skew of 0.449 ns in the stage's estimate).

Release 1.1 against 1.0
-----------------------

The table gives run ``closure_1_1``. The release databases (run ``release_1_1``, ``runs/release_1_1.rst``) differ
from it by the balancing fix at ten mixed leaves and the reroute of one net, and ``make signoff`` measured them at
38.279 mW at the workload, 13.808 mW in the clock network, 11.444 mW idle (23.8% of 1.0; clock network 7.448 mW)
and 22.454 mW over a frame, all within 0.03 mW of ``closure_1_1``.

Run ``closure_1_1``'s workload power is the whole sign-off run's; its idle figure is
``checks/idle_power.sh`` on its routed database with the sign-off run's typical parasitics, as for 1.0 (run
``idle_1_1``). The frame average weighs the workload figure by the 13.68 ms that a strip computes in a 33.33 ms
frame and the idle figure by the remaining 19.66 ms (``checks/frame_power.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1
     - Target of 1.1
   * - power at the workload, typical corner
     - 61.8 mW
     - 38.2 mW
     - at most 53.0 mW
   * - clock network at the workload
     - 28.7 mW
     - 13.8 mW
     - at most 20.0 mW
   * - idle power
     - 48.041 mW
     - 11.415 mW (23.8%)
     - at most 14.412 mW (30%)
   * - idle clock network and sequential
     - 27.6 and 18.5 mW
     - 7.4 and 3.3 mW
     -
   * - frame average at 30 fps
     - 53.7 mW
     - 22.4 mW
     - reported
   * - clock gates, of them open in idle
     - 138, 12
     - 194, 3
     -
   * - flip-flops behind a gate
     - 8,911 of 11,313
     - 10,772 of 11,318
     -
   * - clock cells (tree, gates, balancing, dummies)
     - 4,811
     - 4,075
     -

At the workload the ``buf_16`` leaves of 1.0 (18.0 mW) became 1,140 ``buf_4`` and 1,173 ``buf_16`` leaves that
draw 4.9 mW, the dummy loads (1.8 mW) are gone, and the balancing cells went from 193 to 410 on ``clk``
(0.58 to 0.85 mW). The leaves that stayed ``buf_16`` sit on the gated nets that the builder does not cluster.
Idle, the three gates still open are the configuration status and acknowledge groups, which refresh continuously,
and one synthesized gate of 31 flip-flops whose enable stays high; the remaining 7.4 mW of clock network is mostly
the trunk, the branches and the upper tree that feed the 194 gates.

Logic depth
-----------

``flow/logic_depth.tcl`` lists the deepest endpoints of the synthesized netlist of ``closure_1_1`` at the slow
corner (levels without the synthesis buffers, ideal clocks, no wires). The chain boundary's deepest endpoint has
26 levels (``own_count[3]``, +2.698 ns), where 1.0's path to ``pair_count`` had 37 to 40. The ten deepest of the
macro lie in the normal datapath's kernel sums, unchanged in 1.1, and exceed the specification's 25 levels:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Levels
     - Slack (ns)
     - Endpoint
   * - 47
     - -1.080
     - ``u_normal_datapath.ku_right[31]``
   * - 46
     - -0.913
     - ``u_normal_datapath.ku_right[30]``
   * - 44
     - -0.772 to -0.785
     - ``u_normal_datapath.level1_ku_left[1]``, ``[2]``, ``[3]``, ``[5]`` to ``[9]`` (eight endpoints)

The slack of a synthesized netlist without wires reads low against placement; these paths met timing after
routing in both releases.
