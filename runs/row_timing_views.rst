Chain paths of the row on the views against flat timing
=======================================================

On the macro of run ``second_signoff`` and its row, 11 of the 360 chain paths differed from flat timing by more
than 50 ps at the slow corner, worst +0.075 ns in setup and -0.066 ns in hold on ``res_ready[1]``, and none at
the fast corner (``checks/row_timing.sh``).

The check arcs of the views come from ``write_timing_model`` on the constraints of ``constraints/
barbtail_views.sdc``, which drove every input with ``sg13g2_buf_2``, the budget's driver. In the row a chain
input is driven across the abutted pins by the neighbour's own output port buffer, ``sg13g2_buf_4`` since port
buffers are placed in the placement stage. The first cell behind a chain input is a delay gate of the hold
repair (``sg13g2_dlygate4sd3_1``), whose delay follows its input slew closely, so a setup or hold arc taken at the
slew of ``sg13g2_buf_2`` was off by the difference in that gate. The views' constraints now drive the chain inputs
(``west_*`` valid and data, ``east_*_ready``) with ``sg13g2_buf_4``.

One path taken apart
--------------------

``res_ready[1]``, setup, slow corner, on the closure macro and its row: the ready register of ``u_strip1`` through
its port buffer into ``u_strip0``, which ends at ``u_chain_result.arbiter_data[20]``. Both runs were made by
``checks/row_timing.sh`` with ``ROW_TIMING_DETAIL=u_strip0/east_res_ready``.

.. code-block:: text

   flat
      0.0155    0.0517    0.1754    4.1171 ^ u_strip1/output26424/X (sg13g2_buf_4)
                0.0517    0.0011    4.1182 ^ u_strip0/hold29408/A (sg13g2_dlygate4sd3_1)
      0.0124    0.1105    0.6522    4.7704 ^ u_strip0/hold29408/X (sg13g2_dlygate4sd3_1)
      ...                           8.2521   data arrival time         slack 2.3344
   views
                0.0460    0.0015    0.4941 ^ u_strip1/clk (barbtail)
      0.0156    0.0531    3.6104    4.1045 ^ u_strip1/west_res_ready (barbtail)
                         -2.4633    6.4345   library setup time        slack 2.3301

.. list-table:: ``res_ready[1]`` setup, slow corner
   :header-rows: 1

   * - arc
     - flat
     - views
   * - clock at the ``clk`` pin of ``u_strip1``
     - 0.494 ns (both runs share the row's own clock feed)
     - 0.494 ns
   * - clock to the receiving pin
     - 3.624 ns, slew 0.052 ns
     - 3.610 ns (output arc of the view), slew 0.053 ns
   * - capture in ``u_strip0``
     - the paths inside the strip, derated
     - setup arc 2.463 ns, derate step included
   * - slack
     - 2.334 ns
     - 2.330 ns

The output arc of the view gives the receiving pin 14 ps earlier than flat timing, at the same slew within 1.4 ps,
and the check arc makes up 10 ps of it.

.. list-table:: ``checks/row_timing.sh``, 360 chain paths
   :header-rows: 1

   * - views
     - slow, over 50 ps
     - slow, worst setup and hold difference
     - fast, over 50 ps
   * - ``second_signoff`` (inputs at ``sg13g2_buf_2``)
     - 11
     - +0.075 and -0.066 ns (``res_ready[1]``)
     - 0
   * - ``closure`` (chain inputs at ``sg13g2_buf_4``)
     - 0
     - -0.023 and +0.028 ns (``bnd_valid[1]``)
     - 0 (worst -0.013 and +0.016 ns on ``bnd_ready[3]``)

The views of ``second_signoff`` were not written again with the new driving cell, so the two rows differ in the
layout as well as in the views' constraints.
