Metal5 straps in the core grid
==============================

The requirements give Metal5 and TopMetal1 to the grid, but the core had TopMetal1 straps alone, because pdngen
refused horizontal Metal5 straps in the grid of the Metal1 rails (run ``grid_metal5_over_rails``). Four more
arrangements were tried on the scan database of the frozen outline, each in a grid stage of its own.

.. list-table::
   :header-rows: 1

   * - arrangement
     - result
   * - Metal5 straps 2 um every 75.6 um in the rails' grid, joined to TopMetal1 only, rails to TopMetal1 by
       stacks
     - 53 channels (PDN-0178), PDN-0179, no grid
   * - the same with 1 um straps centred over rails of their own net
     - 27 channels, PDN-0179
   * - the same with the rails joined to Metal5 and Metal5 to TopMetal1
     - 27 channels, PDN-0179
   * - Metal5 straps added to the finished grid through an ``-existing`` grid
     - PDN-0188, an existing grid takes no straps
   * - Metal5 straps in a second core grid of the same domain, joined to TopMetal1 only
     - accepted, every shape of VDD and VSS connected

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 869.1800) - (1553.7600, 888.5200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.
   [ERROR PDN-0188] Existing grid does not support adding Strap.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

pdngen looks for a connection from the rails to the lowest strap layer of their own grid. A Metal5 strap runs
parallel to the rails and never meets them, so every band of rails between two memories reads as an unconnected
channel, whatever the connections. In a grid of their own, the Metal5 straps are judged only against TopMetal1,
and the rails keep their stacks to TopMetal1 as before.

The grid stage (``flow/barbtail/grid.tcl``) now builds the second grid. It leaves three more Metal5 to TopMetal1
vias out (PDN-0110) where a TopMetal1 strap ends 1.3 um over a strap at the north edge beside the equivalence
table. The straps take 4 um of every 75.6 um of Metal5, about 5% of its horizontal tracks. Their routing cost is
read at global route of the closure run, in ``runs/closure.rst``.
