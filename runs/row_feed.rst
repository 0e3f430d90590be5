Row clock feed
==============

The run ``row_feed`` rebuilt the test row from its clock-tree stage on, with a new feed of ``clk`` and ``hclk`` to
the four strips, on the committed views of the closure macro. The stages before the tree, the views and the
macro's GDS are those of run ``row_closure``.

Cause
-----

The row times the depth budget of 4.26 ns from its own ``clk`` pin, because it has no register of its own: the
sign-off command's mean clock arrival leaves hardened blocks out, so a row of four macros counts every port budget
from the clock pin. ``depth_ready`` of an outer strip reaches the row's port after the strip's feed, the macro's
clock-to-output of 3.318 ns (its port register is clocked 2.545 ns after the macro's pin) and the row's port
buffer. With 3.995 ns available after uncertainty, the feed of the outer strips may take about 0.55 ns. In run
``row_closure`` it took 0.694 ns: a buffer at the pin drove both halves of the row, a ``sg13g2_buf_16`` repeater
stood 800 um further out, and a ``sg13g2_buf_8`` stood above each strip's pin. Output setup missed by 0.149 ns at
``depth_ready[3]`` and 0.143 ns at ``depth_ready[0]``:

.. code-block:: text

      0.020    0.077    0.050    0.050 ^ clk (in)
      0.357    0.157    0.188    0.238 ^ clk_root615/X (sg13g2_buf_16)
               0.229    0.090    0.328 ^ clk_east_1620/A (sg13g2_buf_16)
      0.089    0.061    0.210    0.538 ^ clk_east_1620/X (sg13g2_buf_16)
      0.023    0.040    0.133    0.694 ^ clk_u_strip3621/X (sg13g2_buf_8)
      0.015    0.064    3.318    4.013 ^ u_strip3/depth_ready (barbtail)

Each buffer is two inverting stages, and the root's 357 fF slowed its edge into the repeater.

Structures estimated at placement
---------------------------------

Each structure was built on the placed row (``3_1_place.odb`` of run ``row_closure``) by a script outside the
flow and timed with the placement estimate (clock wires as Metal5 at its default width). The figures are the
latest ``clk`` arrival at the strips' pins, which is the slow corner's.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - structure
     - outer strips (ns)
     - inner strips (ns)
   * - run ``row_closure``: buffer at the pin, repeater every 800 um, ``buf_8`` at each strip
     - 0.681
     - 0.485
   * - a ``buf_16`` for each half at the pin, ``buf_8`` at each strip
     - 0.649
     - 0.543
   * - as above, with a ``buf_16`` at the inner strip feeding the outer one
     - 0.680
     - 0.424
   * - an ``inv_16`` for each half on the pin, ``inv_8`` at each strip
     - 0.630
     - 0.533
   * - ``buf_16`` on the pin, an ``inv_16`` for each half, ``inv_8`` at each strip
     - 0.532
     - 0.436
   * - ``inv_4`` and ``inv_16`` on the pin, an ``inv_16`` for each half, ``inv_8`` at each strip (built)
     - 0.516
     - 0.421

Two ``inv_16`` straight on the pin loaded the port's driver with 87 fF and cost 0.21 ns there, so the pin sees
only a small inverter. Without the inverters at the strips, one ``inv_16`` driving two strips' pins over the trunk
gave the strips' clock pins a slew of about 1 ns, which the views' clock arcs do not cover well; each strip keeps
its own inverter.

Built
-----

``flow/barbtail_row/clock_tree.tcl`` now builds the last structure of the table for both clocks, and each half's
trunk has a non-default rule of 1.2 um width and 0.42 um spacing on Metal4 and Metal5; the global route keeps the
clock nets on those two layers. A first build with the ``buf_16`` on the pin and a 0.6 um rule fed strip 3 at
0.559 ns after extraction and left ``depth_ready[3]`` at -0.023 ns. The built one, extracted by the flow at the
slow corner:

.. code-block:: text

      0.013    0.056    0.032    0.032 ^ clk (in)
      0.042    0.068    0.077    0.109 v clk_root0/Y (sg13g2_inv_4)
      0.086    0.052    0.067    0.183 ^ clk_root1/Y (sg13g2_inv_16)
      0.295    0.061    0.057    0.244 v clk_east/Y (sg13g2_inv_16)
               0.330    0.170    0.414 v clk_u_strip3/A (sg13g2_inv_8)
      0.023    0.078    0.099    0.513 ^ clk_u_strip3/Y (sg13g2_inv_8)
      0.017    0.066    3.321    3.835 ^ u_strip3/depth_ready (barbtail)
      0.028    0.043    0.133    3.968 ^ output522/X (sg13g2_buf_8)
               -4.2600    3.995   data required time
                          0.025   slack (MET)

``clk`` reaches the strips at 0.500, 0.420, 0.436 and 0.514 ns, and ``hclk`` at 0.532, 0.455, 0.491 and 0.604 ns,
with clock-pin slews of 59 to 123 ps. The placement estimate lies within 16 ps of these. The trunk to strip 3 has
1.28 kOhm and 0.25 pF in the slow corner's extraction and takes 0.17 ns; the wider rule took little off it, so
the gain comes from the stages. The row's setup WNS at slow is now +0.025 ns and its hold WNS at fast +0.014 ns
(``east_res_ready`` into strip 3), both from ``signoff run --only size,slack,power,routing,sdc,constrained,
exceptions,placement --record``, which also renewed the row's figures in ``runs/signoff.csv``. The row's slack
item left ``signoff/pending``. Building the row again from the same inputs gave the same DEF, byte for byte.

The margin is thin at both ends: 25 ps of setup on the depth ports of the outer strips, and 14 ps of hold at the
east chain end. The depth path has no further stage to take out at the row; a register beside the macro's
``depth_ready`` pin with a stronger driver would add about 0.2 ns and needs a new macro.

Whole run and the scan enable
-----------------------------

The whole run of ``signoff/barbtail_row.toml`` on this row passed the slack item (24 of 24) and failed one
other:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 204 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst strip_antenna_229/A 3.132 ns (at most 2.507),
           strip_antenna_228/A 2.886 ns (at most 2.507)
   SIGNOFF FAIL barbtail_row (not signed off): 28 passed; failed: electrical; open: parasitics; not applicable:
   frozen, rebuilt, goals, faults

The four pins are the antenna diodes of ``scan_en`` at the strips. Its port buffer, a ``sg13g2_buf_4`` at the
north pin, drove all four strips over 2.4 mm each way; the placement estimate kept it within the limit, so
placement repair left it alone, and routed beside the new clock trunks its west half came out at 3.13 ns. In run
``row_closure`` the same net had passed. The place stage now gives every net longer than 1 mm repeaters whatever
the estimate (``repair_design -max_wire_length 1000``): 10 buffers on ``scan_en`` and ``test_mode``. On the rebuilt
row, ``signoff run --only electrical,slack`` passed both (19 of 19, 24 of 24), with setup WNS +0.023 ns at slow
and hold WNS +0.028 ns at fast. That row is the one of run ``row_final``.

The parasitics item was run again with version 1.6d of the sign-off command and still reads the 180 abutted chain
nets as unrouted, so it stays open with its 'tool:' reason (``runs/row_closure.rst``).

Run row_final
-------------

The row of run ``row_final`` is the one above, with the repeaters on ``scan_en`` and ``test_mode``. ``clk`` reaches
the strips 0.518, 0.426, 0.421 and 0.488 ns after the row's pin at the slow corner. Its first whole run failed
only ``record``, because the shorter routing (109,371 um of wire against 113,384) moved a recorded figure by more
than 2%; ``signoff run --only routing --record`` and ``--only slack,size --record`` renewed the row's figures in
``runs/signoff.csv``, and the whole run that followed gave:

.. code-block:: text

   SIGNOFF OPEN barbtail_row (not signed off): 29 passed; open: parasitics; not applicable: frozen, rebuilt,
   goals, faults

.. list-table:: Row figures, run ``row_final``
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS ``func`` (ns)
     - +0.023
     - +1.431
     - +2.214
   * - hold WNS ``func`` (ns)
     - +0.408
     - +0.187
     - +0.028
   * - setup WNS ``shift`` (ns)
     - +14.732
     - +17.131
     - +18.164
   * - hold WNS ``shift`` (ns)
     - +0.408
     - +0.187
     - +0.068

The worst ``func`` setup is ``depth_ready[0]`` and the worst hold ``east_res_ready`` into strip 3. Router
violations 0, DRC 0 (862 rules), LVS clean, antenna nets 0, IR drop 0.030% on ``VDD`` and 0.047% on ``VSS``,
power 247.3 mW with the row bench's workload at the typical corner, gate-level runs 18 of 18, bench 13 of 13,
mutants 90% of the draw (27 of 30) and 75% of the control mutants (15 of 20). The run took 58 minutes on 4 jobs
beside other runs. ``make row-timing`` on this row and the closure views: 0 of 360 chain paths over 50 ps at slow
(worst -0.026 ns in setup at ``bnd_ready[1]``, +0.033 ns in hold at ``bnd_valid[3]``) and at fast (-0.015 ns,
+0.019 ns); ``make check-row`` 12 of 12.

The release run (``signoff run --release``) on the same row gave SIGNOFF FAIL with 29 passed and the parasitics
item failed, since under the release bars nothing may be open.
