Grid with Metal5 straps over the rails
======================================

The first power grid of the macro had horizontal Metal5 straps across the whole core, 2 um wide every 75.6 um,
beside the Metal1 rails and under the vertical TopMetal1 straps. pdngen refused it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (219.3600, 94.2800) - (1751.5200, 109.8400) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (7.6800, 850.2800) - (1963.2000, 865.8400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each reported channel was a band of about four rows around one Metal5 strap, running the whole width between
two memories or their keep-outs. Moving the straps so that each lay over a rail of its own net, and then between
rails, left the same channels, and so did dropping the Metal5 to TopMetal1 connection. Without the core Metal5
straps the same grid (Metal1 rails joined to the TopMetal1 straps by via stacks) was accepted at once, so pdngen
takes a strap that runs parallel to the rails as the layer the rails must reach, and finds them unconnected under
it.

The Metal5 straps now belong to the memory grids only, where no rail runs. Over the upright 512x64 memories they
lie along the turned Metal4 supply pins, and over the row buffer and the equivalence table they cross them. Both
memory grids join TopMetal1.

.. list-table::
   :header-rows: 1

   * - grid
     - result
     - supply check
   * - core Metal5 straps every 75.6 um
     - PDN-0179, no grid
     - not run
   * - Metal5 straps over the memories only
     - accepted in 10 s
     - check_power_grid clean on VDD and VSS, every memory supply pin joined

The supply check was also run once on a grid without the upright memory grid, where it failed on the
``VDD!`` and ``VDDARRAY!`` pins of the four 512x64 memories, as it should.
