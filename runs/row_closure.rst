Test row on the closure macro
=============================

The run ``row_closure`` built ``barbtail_row`` on the committed views of the closure macro (``views/``) and its
GDS, and ran ``signoff/barbtail_row.toml`` whole after the macro's SIGNOFF PASS.

Bench and mutants
-----------------

The row bench now asserts the resets at the third falling clock edge, releases the four core resets in a random
order, and checks the outcome that ``doc/interface.rst`` (Reset release order) gives for it. The gate-level runs
from random starts, which all failed in run ``row_first_signoff``, pass: ``gatesim`` 18 of 18 items, ``bench`` 13
of 13. At RTL the directed runs raise the mutant catch from 20 of 30 and 10 of 20 to 27 of 30 and 15 of 20
(``doc/verification.rst``, Row bench).

Abutted chain nets
------------------

The parasitics item stays open on a fault of the check. It reads each of the 180 chain nets between neighbours as
unrouted:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 14 s
           fail slow_1p08V_125C: 180 of 2848 loaded nets have no or partial parasitics (unrouted or open?):
           bnd_data\[24\], bnd_data\[25\], bnd_data\[26\], bnd_data\[27\], bnd_data\[28\] and 175 more

The first of them, ``bnd_data[24]``, joins ``u_strip0/east_bnd_data[0]`` to ``u_strip1/west_bnd_data[0]``. In the
row's database it has no wire, and its two pin shapes on Metal3 meet at the common edge of the strips:

.. code-block:: text

   NET bnd_data\[24\] wire=NULL swires=0
   ITERM u_strip1/west_bnd_data[0] origin=1601760 41580 orient=R0
     PINSHAPE Metal3 1601.76 1021.71 1602.36 1022.01
   ITERM u_strip0/east_bnd_data[0] origin=40320 41580 orient=R0
     PINSHAPE Metal3 1601.16 1021.71 1601.76 1022.01

The extracted SPEF names the net (``*345 bnd_data\[24\]``) and holds no ``D_NET`` for it. The net is whole
because its pins touch, which the routing check confirms (no open, no short), and ``make check-row`` holds every
east chain pin of a strip on its neighbour's west pin (12 of 12 items). The row keeps this item in
``signoff/pending`` with a reason that starts with ``tool:``.

Slack at the row's depth ports
------------------------------

.. code-block:: text

   FAIL  slack        23 of 24 items passed, 14 s
           fail output_setup/func/slow_1p08V_125C: -0.14944 ns (at least 0), u_strip3/depth_ready to
           depth_ready[3]; 3 of 192 endpoints miss, by 0.2965 ns in all

.. code-block:: text

      0.0501    0.0501 ^ clk (in)
      0.6937          ^ clk_u_strip3621/X (sg13g2_buf_8)
      3.3184    4.0127 ^ u_strip3/depth_ready (barbtail)
      0.1305    4.1432 ^ output522/X (sg13g2_buf_8)
               -4.2600    3.9947   output external delay
                         -0.1494   slack (VIOLATED)

The row times the depth budget of 4.26 ns from its own ``clk`` pin, since it has no register of its own whose
mean arrival could serve as the reference. Strip 3, at the east end, is fed 0.694 ns after that pin, and its view
gives ``depth_ready`` 3.318 ns after the strip's own pin: the register is clocked at 2.545 ns, and its
``sg13g2_sdfrbpq_1`` drives 52 fF of wire to the port buffer in 0.55 ns. Inside the macro the same path meets its
budget with 3.048 ns to spare, because there the budget counts from the mean arrival at the port registers. The
slack was +0.014 ns on the macro of run ``second_signoff``. The item is listed in ``signoff/pending`` with this
figure. A register beside the ``depth_ready`` pin with a stronger driver, or an earlier clock feed for the outer
strips, would close it; neither was built.

Other items
-----------

Routing, DRC and LVS of the row, IR drop (0.03% on both rails), power, electrical, clocks, crossings and the
constraint checks pass, and ``levels`` finds the macro's PASS on the same GDS and RTL. The run took 40 minutes:

.. code-block:: text

   SIGNOFF FAIL barbtail_row (not signed off): 27 passed; failed: slack; open: parasitics; not applicable:
   frozen, rebuilt, goals, faults, record

.. list-table:: Row figures
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS ``func`` (ns)
     - -0.149
     - +1.344
     - +2.176
   * - hold WNS ``func`` (ns)
     - +0.415
     - +0.210
     - +0.032
   * - setup WNS ``shift`` (ns)
     - +14.616
     - +16.795
     - +17.928
   * - hold WNS ``shift`` (ns)
     - +0.415
     - +0.210
     - +0.085

Router violations 0, DRC 0, LVS clean, IR drop 0.034%, power 247.4 mW with the row bench's workload at the typical
corner, die 6326.40 x 2113.02 um at 95.6% with the strips, mutants 90% of the draw and 75% of the control mutants.
