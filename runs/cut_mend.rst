Run cut_mend
============

Run ``cut_mend`` lays out the macro of release 1.3 and signs both levels off with ``make signoff``. The RTL change
(``de6ee0a``) lets the boundary link handle a core reset that cuts a frame at the depth port: the depth port
reports a pixel that it discards while no frame is open, the reset instance drops west first-row records until
its next admission and sends a cut record east, and its east neighbour gives the frame that it admitted last no
pairs. The ECO (``90d3ceb``) delays each early flip-flop instead of whole leaves by their mean. No other stage
changed.

Cause
-----

The row bench's cut runs (``make row-cut``) stopped at the watchdog in eight of nine runs on the RTL of release
1.2. After a reset of strip 1 or 2 within the first two rows of frame 1, the reset strip held its west neighbour's
first-row record of frame 1, a frame that it had dropped, so the neighbour's grower and with it the shared readout
stopped ten rows into the frame. After a reset of strip 0 just after its sof, strip 1 ignored the restart record
between frames, paired frame 1 with strip 0's frame 2 and filled its local FIFO. The own clock check of release
1.2 read 0.515 ns of skew at slow, because the ECO judged leaves by their mean and single flip-flops at 2.239 ns
stayed in leaves whose mean was later.

ECO trial on the database of release 1.2
-----------------------------------------

The new skew step ran on the routed database of release 1.2 (``5_2_detail_route.odb`` rebuilt from ``c583c58``,
whose stage inputs equal those of ``f2b9403``) as a stage of its own on 6 threads, before the new layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO of 1.2
     - new skew step
   * - clock pins delayed
     - 0
     - 160 on 56 leaf nets
   * - flip-flops at slow (own clock check on the stage's extraction)
     - 2.239 to 2.755 ns, skew 0.515 ns (after the final stage)
     - 2.312 to 2.755 ns, skew 0.443 ns
   * - port registers at slow
     - 2.239 to 2.584 ns
     - 2.318 to 2.585 ns
   * - setup and hold slack after the stage (its own estimate)
     - +0.298, +0.050 ns
     - +0.202, +0.050 ns
   * - nets rerouted, router markers, antenna nets
     - 626, 0, 0
     - 743, 0, 0

Macro layout
------------

``make final`` at ``de6ee0a`` with the ECO of ``90d3ceb`` (committed before the run reached the ECO stage), on 8
threads from an empty build folder, took 75 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 66 s
     - 55,496 logic cells (buffers and ties aside) and 11,367 flip-flops (1.2: 55,379 and 11,361)
   * - floorplan to grid
     - 31 s
     - utilization 55.6% of the synthesized cells and the memories
   * - global place, place
     - 324 s, 114 s
     - WNS at slow +0.107 ns after placement, overflow 0
   * - clock tree, balancing, repair
     - 35 s, 408 s, 154 s
     - WNS +0.059 ns after repair, utilization 67.1%
   * - global route
     - 194 s
     - WNS +0.143 ns, overflow 0
   * - detailed route
     - 1,501 s
     - 0 markers, 0 antenna nets
   * - ECO
     - 792 s
     - 1 early clock pin delayed (the latest flip-flop at 2.731 ns), 0 memory pins buffered, 230 nets rerouted,
       0 markers; slack after it +0.036 ns setup and +0.051 ns hold by its own estimate
   * - patch
     - 64 s
     - no patch
   * - ports
     - 426 s
     - ``depth_ready`` register upsized, 8 nets rerouted, 0 markers, 0 antenna nets
   * - final
     - 94 s
     - 94.5 MB GDS

The new tree left fewer early flip-flops than that of 1.2, so the skew step delayed a single clock pin. ``make
clock-check`` on the final database: 2.307 to 2.726 ns over the flip-flops at slow (skew 0.419 ns), 0.290 ns at
typical and 0.212 ns at fast; port registers 2.345 to 2.469 ns; memory lead 1.150, 0.732 and 0.493 ns.

Record
------

The figures that the record compares were renewed before the whole run, by ``signoff run --only ... --record`` on
these databases (``69d92df``). The row's partial run read no sign-off report of the macro and counted 0.296 mW for
its four instances, so the row's power line keeps its value of the last whole run.

First sign-off at 75cb137
-------------------------

``make signoff NUM_CORES=10`` at ``75cb137`` gave the macro SIGNOFF PASS (31 passed) and the row SIGNOFF OPEN on
``parasitics`` alone, and then stopped in its own checks on ``four-state check FAILED: barbtail does not compile``:
Icarus wants a cast where an enum is taken from a conditional of two enum constants
(``rtl/chain_boundary.sv:461: error: This assignment requires an explicit cast``). The cast was added at
``1c31839``; synthesis of that commit gave the same netlist, so no physical stage reran. The run was stopped.

Sign-off at 1c31839
-------------------

``make signoff NUM_CORES=9`` at ``1c31839`` took 83 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS barbtail: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN barbtail_row (not signed off): 29 passed; open: parasitics; not applicable: frozen, rebuilt, goals, faults
   barbtail PASS
   barbtail_row OPEN

Macro: setup WNS ``func`` +0.033 ns slow, +2.488 typical, +3.023 fast, ``shift`` +7.353, +7.817, +8.081 ns; hold
WNS +0.182, +0.107, +0.051 ns in both modes; power 38.437 mW, clock network 13.933 mW; sign-off clock skew 0.399 ns,
clock slew 80 ps; 78,444 placed cells, 1,399,314 um2, 67.2%; IR drop 0.056% (0.667 mV); DRC 0 (2,158 s), LVS 12 of
12; mutants 86.7% and 90%; coverage 98.4% of lines and 97.6% of branches. The worst setup path runs from
``u_read_scheduler.served[0]`` to a queue clock gate of a corner cache.

Row: setup WNS ``func`` +0.225 ns slow, +1.548 typical, +2.280 fast; hold +0.489, +0.225, +0.085 ns; DRC 0, LVS 10
of 10; IR drop 0.046%; 154.0 mW for four instances; mutants 86.7% and 70% (ten survivors, none in the new logic);
``parasitics`` reads the 180 abutted chain nets as unrouted, as before.

Own checks: scan shift of 8 chains (seven of 1506, one of 825); ``make clock-check`` skew 0.419, 0.290 and 0.212
ns; row timing 0 of 360 paths over 50 ps at slow (worst -0.044 ns setup, +0.050 ns hold) and fast; check-row 0
failed; four-state passed at both levels; throughput 5.99, 4.18, 3.94; config-reset 222 of 222; row-cut 9 of 9;
clock power 13.933 mW; idle power 11.478 mW, frame average 22.539 mW; antenna-share passed (largest inside metal
share 306.6 at ``ahb_hwdata[8]``, abutted link bound 233.9 at ``west_res_data[17]``). Every damaged input was
refused.

Release check
-------------

``make release NUM_CORES=6`` at ``1c31839``, run beside the row's sign-off run and the own checks (42 minutes):
macro SIGNOFF PASS, row SIGNOFF FAIL on ``parasitics`` alone; exit status 2.

Hand-off
--------

``make handoff`` gathered 17 files (first 16 hex digits of SHA-256):

.. code-block:: text

   60fffd7a7a12dc29 gds/barbtail.gds
   f4ee8c6c59e42b84 lef/barbtail.lef
   ef991ab44191e915 lib/barbtail_slow.lib
   b0b234adea433672 lib/barbtail_typ.lib
   0c94cdc069f67bed lib/barbtail_fast.lib
   588654949c8b113a spef/barbtail_slow.spef
   7eb69825b755ef9c spef/barbtail_typ.spef
   1632119a9955197d spef/barbtail_fast.spef
   36309544acc78e29 verilog/barbtail.v

The LEF and Liberty files equal those committed in ``views/``. CI passed at ``1c31839`` in a clean clone with an
empty home folder in 18.4 minutes.

Not run
-------

- The macro from an empty build folder at ``1c31839`` (built at ``de6ee0a`` with the ECO of ``90d3ceb``).
- ``make antenna-strict`` on the row of this run.
