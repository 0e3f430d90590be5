Run link_mend
=============

Run ``link_mend`` lays out the macro again after the mend of the boundary link (``721a0bd``) and of the
configuration crossing (``e760b92``), and signs both levels off with ``make signoff``. The RTL change removes the
link's ``next_dead`` and ``frame_seen`` flags, decides the west port's ready from the offered record's type and the
next link state, and gives the core end of the configuration handshake a second edge of qualification. No flow
setting changed, so the stages are those of release 1.1 with two differences: the reroute stage of 1.1 named a net
of the 1.1 netlist and is out of the build, and a new stage ``5_5_ports`` follows the patch stage (below).

Macro layout
------------

``make final`` at ``842be2d`` (stage inputs equal to those of ``f2b9403`` up to the patch stage), on 8 threads from
an empty build folder, took 68 minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 67 s
     - 55,379 logic cells and 11,361 flip-flops (1.1: 55,047 and 11,361)
   * - floorplan to grid
     - 29 s
     -
   * - global place, place
     - 307 s, 143 s
     - WNS at slow +0.54 ns after placement, overflow 0
   * - clock tree, balancing, repair
     - 40 s, 475 s, 205 s
     - WNS +0.083 ns after repair, utilization 67.0%
   * - global route
     - 279 s
     - WNS +0.027 ns, overflow 0
   * - detailed route
     - 1,476 s
     - 0 markers, 0 antenna nets
   * - ECO
     - 851 s
     - extracted slack +0.298 ns setup and +0.050 ns hold after it, 626 nets rerouted, 0 clock delays, 2 memory
       pins buffered, 0 markers
   * - patch
     - 95 s
     - no patch
   * - ports (added below)
     - 477 s
     - 3 cells edited, 8 nets rerouted, 0 markers, 0 antenna nets
   * - final
     - 104 s
     - 86.9 MB GDS

First sign-off: the row misses ``depth_ready``
----------------------------------------------

``make signoff NUM_CORES=10`` at ``1bfeba0`` (views of the layout above committed) gave:

.. code-block:: text

   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 5838, recorded as 6512 (within 0.02)
   SIGNOFF FAIL barbtail (not signed off): 30 passed; failed: record
   FAIL  slack        23 of 24 items passed
           fail output_setup/func/slow_1p08V_125C: -0.26246 ns (at least 0), u_strip3/depth_ready to
           depth_ready[3]; 4 of 192 endpoints miss, by 0.8409 ns in all

The run was stopped before the own checks. The macro's record fails because the holding register of the
configuration crossing lost its reset, so the ``hresetn`` bound covers fewer endpoints. The row's miss is at the
four ``depth_ready`` outputs. In the macro, ``u_integral_builder.depth_ready`` (an ``sg13g2_sdfrbpq_1``) sat 250 um
from its port buffer and drove the wire and four local loads, so its clock to output was 0.715 ns with a slew of
0.531 ns, and the slow view's arc from ``clk`` to ``depth_ready`` grew from 3.32 ns (1.1) to 3.60 ns. The macro's own
constraints time the port from the mean clock arrival and passed it by 2.775 ns; the row clocks the macro's pin
0.517 ns after its own and allows 3.995 ns to its output.

Resizing the register and the port buffer alone gained 0.245 ns on the routed parasitics, short of the 0.262 ns
needed. Stage ``5_5_ports`` (``flow/barbtail/ports.tcl``) therefore upsizes the register to ``sdfrbpq_2``, puts a
``buf_8`` beside it to drive the wire, makes the port buffer a ``buf_8``, legalises these three cells with every
other cell locked, and reroutes their eight nets. The slow arc fell to 3.27 ns and the row's slack to +0.057 ns.
The macro's excepted endpoints were recorded again (``0e42c90``).

Sign-off at f2b9403
-------------------

``make signoff NUM_CORES=14`` at ``f2b9403``, with ``runs/signoff.csv`` of ``0e42c90`` in the working tree (the
only file that differs, which no stage reads), rebuilt the ports and final stages, the views and the row, and ran
both sign-off runs and the own checks: 94 min 44 s, exit status 2.

.. code-block:: text

   SIGNOFF PASS barbtail: 31 passed; not applicable: frozen, levels, faults
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 90, recorded as 88 (within 0.02)
   SIGNOFF FAIL barbtail_row (not signed off): 28 passed; failed: record; open: parasitics
   barbtail PASS
   barbtail_row FAIL
   make: *** [Makefile:203: signoff] Error 1

The macro's DRC took 2,528 s (the kit's extra rules included, no violation). The row's record failed on its
excepted endpoints, which follow the new views; they were recorded again (``459c157``) and the row's whole
sign-off run repeated at that commit (below). The 'tool:' item ``parasitics`` was tried again with version 1.6d
and gave the same 180 abutted chain nets as unrouted.

.. list-table:: Macro figures (``report.json``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_1``
     - ``link_mend``
   * - setup WNS ``func`` slow, typical, fast
     - +0.021, +2.362, +2.945 ns
     - +0.107, +2.558, +3.169 ns
   * - hold WNS ``func`` slow, typical, fast
     - +0.187, +0.103, +0.025 ns
     - +0.215, +0.115, +0.048 ns
   * - setup WNS ``shift`` slow, typical, fast
     - +7.354, +7.841, +8.094 ns
     - +7.159, +7.715, +8.029 ns
   * - hold WNS ``shift`` slow, typical, fast
     - +0.187, +0.103, +0.049 ns
     - +0.215, +0.115, +0.049 ns
   * - clock skew (sign-off), clock slew
     - 0.440 ns, 105 ps
     - 0.491 ns, 116 ps
   * - placed cells, cell area, utilization
     - 77,802, 1,393,289 um2, 67.0%
     - 78,361, 1,396,587 um2, 67.2%
   * - power at the workload, clock network
     - 38.279, 13.808 mW
     - 38.033, 13.575 mW
   * - static IR drop on ``VDD``
     - 0.055% (0.655 mV)
     - 0.050% (0.597 mV)
   * - router markers, DRC, LVS
     - 0, 0, 12 of 12
     - 0, 0, 12 of 12
   * - mutants (all, control), coverage of lines and branches
     - 90%, 90%; 98.5%, 98.0%
     - 90%, 90%; 98.9%, 98.0%
   * - bench and gate-level runs
     - 15 and 22 items
     - 16 and 24 items (the link run added)

The own checks of the same run:

- ``make scan-shift``: 8 chains of 1506 (six), 1500 and 825 flip-flops flush through the final netlist; the cut
  chain and the open test enable were refused;
- ``make clock-check``: **failed** at slow, ``clk skew 0.515 ns over 0.5 ns`` (flip-flops at 2.239 to 2.755 ns, port
  registers 2.239 to 2.584 ns, memory lead 1.149 ns); typical passed (skew 0.337 ns, lead 0.734 ns) and fast
  passed (0.233 and 0.496 ns); the placed database was refused;
- ``make row-timing``: 0 of 360 chain paths over 50 ps at slow and at fast; its damaged view was refused;
- ``make check-row``: 0 failed, and the damaged row refused;
- ``make four-state`` passed at both levels, ``make throughput`` passed (5.99 cycles a point at 6 multipliers);
- ``make config-reset``: 222 passed, 0 failed;
- ``make clock-power``: 13.575 mW against 20.0 mW; ``make idle-power``: 11.223 mW idle (clock network 7.253 mW)
  against 14.412 mW, frame average 22.222 mW; both damaged inputs refused;
- ``make antenna-share`` passed (largest inside metal share 120.3 at ``west_bnd_data[15]``, largest abutted link
  ratio before its driver joins 201.9 at ``west_res_data[25]``), and the damaged abstract refused.

The clock check measures each flip-flop's arrival, while the sign-off's ``clocks`` item (0.491 ns) and the ECO
judge leaves. The ECO found the latest leaf mean at 2.743 ns and no leaf group early enough to delay, so the
single flip-flops at either end were not moved. This reading of the cause was not tried in a run.

Row sign-off at 459c157
-----------------------

``signoff run -j 14 signoff/barbtail_row.toml`` at ``459c157`` on the same databases:

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN barbtail_row (not signed off): 29 passed; open: parasitics;
                not applicable: frozen, rebuilt, goals, faults

It took 19 minutes on 14 jobs (DRC 1,145 s). Row figures: setup WNS ``func`` +0.057 ns slow, +1.442 typical,
+2.211 fast; hold +0.509, +0.221, +0.077 ns; DRC 0, LVS 10 of 10, IR drop 0.047%, 152.4 mW for four instances;
coverage 98.8% of lines and 97.6% of branches; mutants 86.7% and 70% against bars of 85% and 70% (1.1: 90% and
75%). Of the ten survivors, eight are those listed in the verification notes for earlier draws, and two are new:
``ending`` stuck at 1 in ``first_dropped && !ending`` and the value after ``if (ending || !pair_en)`` stuck at 0,
both in ``chain_boundary``. Each removes the move to ``LIVE`` after a dropped first-row record, which the macro's
link run tests but no row run reaches, since no row case changes ``PAIR_EN`` between frames.

Hand-off
--------

``make handoff`` after the run gathered 17 files. The digests of the databases and views (first 16 hex digits of
SHA-256):

.. code-block:: text

   d71fafded24bce7a gds/barbtail.gds
   98f1f8455e6dc8bd lef/barbtail.lef
   4fc65b68125853f7 lib/barbtail_slow.lib
   52292ff4c84a8349 lib/barbtail_typ.lib
   00b3cf5a04865c07 lib/barbtail_fast.lib
   bf382c4549f4d32c spef/barbtail_slow.spef
   8b6bb5b3959a5d63 spef/barbtail_typ.spef
   9fee17d8d8329d73 spef/barbtail_fast.spef
   017a7f79571de3e8 verilog/barbtail.v

The LEF and Liberty files equal those committed in ``views/``.

Not run
-------

- ``make signoff`` from an empty build folder at the final commit. A clean clone started at ``1bfeba0`` was
  stopped during its ECO stage once the ports stage was written; the databases here were built in one build
  folder by the runs above.
- ``make release``.
- ``make antenna-strict`` on the row's GDS of this run.
- A fix of the clock check's 15 ps miss.
