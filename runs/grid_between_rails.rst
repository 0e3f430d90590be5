Core Metal5 straps between the rails
====================================

In run ``closure`` the core Metal5 straps (2 um wide, every 75.6 um, offset 20 um from the core's edge) each had
their lower edge 0.21 um inside the Metal5 landing (0.62 um tall) of the via stacks on the rail below. The rails lie
every 3.78 um from the die's edge and the core starts on a rail at 7.56 um, so every strap met the same rail, a VDD
rail. Each VSS strap therefore shorted to VDD at every crossing with a VDD TopMetal1 strap, 387 in all. pdngen
builds the grid of the rails and ``core_metal5`` apart and checks neither against the other, and the grid stage had
no check of its own between the nets, so the short surfaced only at sign-off and the patch stage cut the straps
after routing.

The offset is now 20.79 um, five and a half rows, which centres every strap midway between two rails. Its edges
stand 0.58 um from the landings of both nets, where the Metal5 spacing for a line over 0.39 um wide with a parallel
run over 1 um is 0.24 um (rule Mn.e in section 5.17 of the kit's layout rules, and the spacing table of the tech
LEF). The 3.16 um between two landings leave room for the 2 um width, so it stays. The straps keep every via to
TopMetal1 of their own net, and the patch stage no longer edits any supply shape; it only fills the router's notch.

In run ``grid_between_rails`` the grid stage runs ``check_supply_metal5`` (in the common checks) before
``check_supplies``. It takes every Metal5 shape of VDD and VSS (straps, fill and via landings) and stops the stage
on any pair of the two nets closer than the tech's spacing for the wider shape and their parallel run, and on any
Metal5 strap that lacks a via at a full crossing of a TopMetal1 strap of its net or has none at all. With the old
offset of 20 um on the same scan database the stage failed and wrote no database. The three shapes of each stack
landing (fill, Via4 landing and TopVia1 landing) make three pairs at each of the 387 crossings:

.. code-block:: text

   supply metal5: 13526 VDD and 14525 VSS shapes, 643 straps, 1161 spacing faults, 0 crossings without a via
   Error: grid_offset_20.tcl, 49 supply metal5: 1161 pairs of VDD and VSS shapes under the spacing rule, first
   short at (1499.890, 1160.560), short at (1500.310, 1160.560), ...

With the new offset:

.. code-block:: text

   supply metal5: 13526 VDD and 14525 VSS shapes, 643 straps, 0 spacing faults, 0 crossings without a via
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

A copy of the new grid with one TopVia1 taken off a VDD strap failed with ``1 Metal5 straps or crossings without a
via to TopMetal1, first VDD at (1350.680, 141.750)``. The released database after the cuts of run ``closure`` passes
the check.

.. list-table:: Grid stage on the scan database of run ``closure``
   :header-rows: 1

   * - figure
     - offset 20 um (``closure``)
     - offset 20.79 um (``grid_between_rails``)
   * - VSS strap edge to the nearest VDD landing
     - 0.21 um overlap
     - 0.58 um
   * - VDD strap edge to the nearest VSS landing
     - 1.37 um
     - 0.58 um
   * - Metal5 pairs of VDD and VSS under the spacing rule
     - 1161, all shorts
     - 0
   * - Metal5 to TopMetal1 vias on the 2 um straps (VDD, VSS)
     - 1038, 1327
     - 1038, 1327
   * - vias left out by pdngen (PDN-0110)
     - 3 TopVia1, 4 Via4
     - the same
   * - supply shapes edited after routing
     - 1217 cuts, 3 pieces dropped
     - none

Global route
------------

Run ``grid_between_rails`` took the stages from the grid through global route with the committed scripts on 4
threads, from the scan database of run ``closure``. In the router's count the straps take 693 more of the 779263
Metal5 resources (0.09%) than before. The route had no overflow, as in run ``closure``:

.. code-block:: text

   Metal5     Horizontal     778570        638034          18.05%
   Metal5          638034         85382           13.38%             0 /  0 /  0
   Total          1745246        598330           34.28%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5771138 um

Placement on 4 threads differs from that on 8, so the whole run mixes two causes. The run therefore also repeated
the first global route of the stage on the database after repair of run ``closure``, once as it is and once with the
supply wires of the new grid stage in place of its own, both on 4 threads. Putting back the old grid's own wires in
the same way gave the figures of the untouched database exactly, congestion report included.

.. list-table:: First global route of 5_1_global_route (congested cells are those of the report, before the extra
   iterations cleared them)
   :header-rows: 1

   * - figure
     - ``closure``, 8 threads
     - ``grid_between_rails``, 4 threads
     - ``closure`` placement, old grid, 4 threads
     - ``closure`` placement, new grid, 4 threads
   * - Metal5 resources, derated
     - 638526
     - 638034
     - 638526
     - 638034
   * - Metal5 usage
     - 13.32%
     - 13.38%
     - 12.36%
     - 12.41%
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - congested cells
     - 2047
     - 2131
     - 2047
     - 2047
   * - wire length (um)
     - 5776740
     - 5771138
     - 5777575
     - 5777776

On the same placement the new straps add 201 um of wire (0.003%) and no congested cell, so their routing cost is
that of the old ones. The stage of run ``grid_between_rails`` ended at a setup WNS of -0.159 ns at the slow corner,
against -0.027 ns in run ``closure``; its slack was already lower after placement (-0.031 against +0.038 ns).

Not checked
-----------

Detailed routing, the ECO, the patch stage and sign-off were not run on the new grid, so neither the kit's DRC and
LVS nor the IR drop have seen it. The patch stage without the cuts ran once on the ECO database of run ``closure``
(one notch filled, no marker left). The kit's DRC was not run on the grid stage either; the check above covers
Metal5 between the two supply nets only.
