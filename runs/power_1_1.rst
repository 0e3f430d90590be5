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
