Release 1.1
===========

Release 1.1 hands the macro ``barbtail`` to chip integration with lower power on the footprint, pins and function
of 1.0. Its design is that of commit ``88ff2d7``: the RTL frozen at ``c5e8089``, the flow with the balancing fix of
``dee6bc0`` and the reroute stage of ``4f63b90``, the views of ``35216db``, and the sign-off record of ``88ff2d7``.
Later commits change documents and records only.

How the release was built
-------------------------

Every database of the release comes from one clean clone, ``make signoff`` started in it with an empty home folder
and the locked files beside it, on 8 flow threads:

1. Run ``rebuild_1_1`` (``runs/rebuild_1_1.rst``): ``make signoff`` at ``72c5aab`` built the macro from the RTL
   through ``6_final.odb`` in 1 h 23 min of stage time, and was stopped in the macro's sign-off run once
   ``parasitics`` had failed on ``net23671``. The committed views were still those of ``closure_1_1``, so
   ``rebuilt`` failed too.
2. The reroute stage (``4f63b90``) was pulled into the clone, and ``make views`` ran the reroute stage (478 s),
   the final stage and the views, reusing every earlier stage, whose inputs had not changed. The views were
   committed as ``35216db``.
3. ``make signoff NUM_CORES=14`` at ``35216db`` in the same clone found the macro's stages up to date, rebuilt the
   row on the new views, and ran both sign-off runs and every own check: 1 h 59 min (7153 s), exit 0. The macro
   gave SIGNOFF PASS; the row gave SIGNOFF FAIL on ``record`` alone besides its open 'tool:' item, because
   ``runs/signoff.csv`` still held the row's figures of 1.0 (power 247.4 mW, now 153.4 mW with the 1.1 macro).
4. ``signoff run --record`` on both levels, with the checks that write the record's figures, rewrote
   ``runs/signoff.csv`` from those databases (``88ff2d7``).
5. ``make signoff NUM_CORES=14`` at ``88ff2d7`` in the same clone, the release run (below).

So the macro was not rebuilt from an empty folder at the release commit itself: its stages were built by
``make signoff`` at ``72c5aab`` and ``4f63b90``, whose stage inputs equal those of ``88ff2d7`` (the later commits
changed views, records and documents, which no macro stage reads), and each ``make signoff`` checked their content
stamps and found them current. The row was built at ``35216db`` on the committed views of the release.

Stage times of the macro (``rebuild_1_1`` and the reroute): synthesis 87 s, floorplan to grid 37 s, placement
510 s, clock tree 53 s, balancing 656 s, repair 242 s, global route 287 s, detailed route 1,676 s, ECO 1,177 s,
patch 103 s, reroute 478 s, final 136 s. The row's stages took 541 s, 498 of them in detailed routing.

Run ``release_1_1``: ``make signoff`` at ``88ff2d7``
----------------------------------------------------

.. code-block:: text

   SIGNOFF PASS barbtail: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN barbtail_row (not signed off): 29 passed; open: parasitics;
                not applicable: frozen, rebuilt, goals, faults

The command started at 17:37 UTC and found every stage of both levels current, so it ran the two sign-off runs
and the own checks on the databases of the earlier runs: the macro's run took 49 minutes on 14 jobs (DRC 2,735 s,
the kit's extra rules included, no violation) and the row's 25 (DRC 1,497 s). The macro's report equals that of
the run at ``35216db`` in every figure but the simulation time, and its ``record`` passed 16 of 16; the row's
``record`` passed against the renewed figures, and the row is open on the 'tool:' item alone. The own checks that followed passed with the figures of the run at
``35216db`` below, and each damaged input was refused. The command exited 0 after 1 h 39 min (5912 s).

The sections below give the run at ``35216db``, whose figures are those of the release as well.

The run at ``35216db``
----------------------

.. code-block:: text

   SIGNOFF PASS barbtail: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL barbtail_row (not signed off): 28 passed; failed: record; open: parasitics;
                not applicable: frozen, rebuilt, goals, faults

The macro's run took 49 minutes on 14 jobs (DRC 2,797 s of it, the kit's extra rules included, no violation), the
row's 26. Macro figures (``report.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure`` (1.0)
     - ``release_1_1``
   * - setup WNS ``func`` slow, typical, fast
     - +0.008, +2.119, +2.789 ns
     - +0.021, +2.362, +2.945 ns
   * - hold WNS ``func`` slow, typical, fast
     - +0.177, +0.103, +0.037 ns
     - +0.187, +0.103, +0.025 ns
   * - setup WNS ``shift`` slow, typical, fast
     - +6.026, +7.063, +7.641 ns
     - +7.354, +7.841, +8.094 ns
   * - hold WNS ``shift`` slow, typical, fast
     - +0.177, +0.103, +0.037 ns
     - +0.187, +0.103, +0.049 ns
   * - clock skew (sign-off), clock slew
     - 0.345 ns
     - 0.440 ns, 105 ps
   * - placed cells, cell area, utilization
     - 80,831, 1,454,374 um2, 69.0%
     - 77,802, 1,393,289 um2, 67.0%
   * - power at the workload, clock network (sign-off's grouping)
     - 61.8, 28.7 mW
     - 38.279, 13.808 mW
   * - static IR drop on ``VDD``
     - 0.07% (0.82 mV)
     - 0.055% (0.655 mV)
   * - router markers, DRC, LVS, antenna nets
     - 0, 0, clean, 0
     - 0, 0, clean (12 of 12), 0
   * - mutants (all, control), coverage of lines and branches
     - 90%, 90%
     - 90%, 90%; 98.5%, 98.0%

The worst setup endpoint at slow is ``u_region_grower.u_equivalence.u_macro/A_ADDR[8]``, an SRAM address, and the
worst hold endpoint at fast the output ``east_res_data[4]``. The ``rtl`` comparison notes that 9 of 35,604
compare points (``u_region_grower.map_roots[18]`` and eight more) rest on 20,000 random cycles, not on a proof.

The row's figures: setup WNS ``func`` +0.023 ns slow, +1.436 typical, +2.221 fast, hold +0.527, +0.231, +0.098 ns;
DRC 0, LVS 10 of 10, mutants 90% and 75%, IR drop 0.046%, 153.4 mW for four instances.

The project's own checks in the same run, all passed, and each damaged input refused:

- ``make scan-shift``: 8 chains of 1506 (six), 1501 and 824 flip-flops flush through the routed netlist in
  1,570 cycles; the cut chain and the open test enable were refused;
- ``make clock-check``: slow, port registers 2.339 to 2.553 ns, skew 0.462 ns over 10,537 flip-flops, memory
  lead 1.177 ns; typical skew 0.319 ns and lead 0.755 ns; fast 0.235 and 0.513 ns; the placed database with
  ideal clocks was refused;
- ``make row-timing``: 0 of 360 chain paths differ by more than 50 ps between flat timing and the Liberty views,
  worst -0.041 ns in setup and +0.048 ns in hold at slow (``res_data[99]``), -0.022 and +0.020 ns at fast;
- ``make check-row``: 12 of 12, and the damaged row was refused;
- ``make four-state``: both levels, no unknown control output after reset;
- ``make throughput``: 5.99, 4.18 and 3.94 cycles a point at 6, 8 and 12 multipliers;
- ``make clock-power``: 13.808 mW in the clock network, against 20.0 mW; the network without its gates was refused;
- ``make idle-power``: 11.444 mW idle (clock network 7.448 mW), 23.8% of 1.0's 48.041 mW against 30%; frame
  average 22.454 mW at 30 fps; the run without an idle window was refused;
- ``make antenna-share``, and its damaged abstract refused.

Strict antenna deck
-------------------

``make antenna-strict`` ran the strict copy of the kit's antenna deck on the row's GDS of this run (1,751 s). It
found 94 items on 10 gate inputs, none at an abutted chain link:

- six inside the macro, at cumulative ratios of 200.6 to 245.5 against 200: five input pins of the kit's SRAMs
  (``A_DIN`` and neighbouring pins of ``u_region_stats.u_bank_a``, ``u_region_stats.u_bank_b`` and
  ``g_bank[0].u_integral_bank``) and one input of the ``sg13g2_a22oi_1`` ``_114608_``, each on a net whose driver
  joins only through a higher metal;
- four on the row's own level, at 200.4 to 203.2.

The kit's deck, the sign-off's DRC and OpenROAD's antenna check pass all of them, because they take a driver that
joins on any layer as protecting the gate at every layer. They are listed in the README as open.

Release check
-------------

The two commands of ``make release`` were run by hand in the clone at ``88ff2d7``, each beside the end of
``make signoff``:

.. code-block:: text

   SIGNOFF PASS barbtail: 31 passed; not applicable: frozen, levels, faults          (1,368 s, 6 jobs)
   SIGNOFF FAIL barbtail_row (not signed off): 29 passed; failed: parasitics          (1,602 s, 6 jobs)

The row fails the release bars on the 'tool:' item alone, which a release may not leave open; its ``record``
passed 16 of 16.

At ``35216db`` the same two commands had given:

.. code-block:: text

   SIGNOFF PASS barbtail: 31 passed; not applicable: frozen, levels, faults          (1,254 s, 6 jobs)
   SIGNOFF FAIL barbtail_row (not signed off): 29 passed; failed: parasitics          (1,874 s, 6 jobs)

The macro's release DRC notes that the kit's extra rules were not run, "this is a release of over 10,000 cells";
the whole run ran them. The row fails the release bars on the 'tool:' item alone, which a release may not leave
open. That row release run compared its record with ``runs/signoff.csv`` as rewritten for ``88ff2d7``, since that
file of the clone had been rewritten by then.

Databases and hand-off
----------------------

The first 16 hex digits of the SHA-256 of the stage databases that both runs used:

.. code-block:: text

   2_1_floorplan.odb      b0241fdd8ab7ea01
   3_2_place.odb          af11a9af844e0b27
   4_3_repair.odb         7c126777b9169860
   5_2_detail_route.odb   9d4325a62904f4ac
   5_3_eco.odb            917c28efe9faae5e
   5_5_reroute.odb        d051aacf06ee8a70
   6_final.odb            d051aacf06ee8a70

``make handoff`` in the clone after ``make signoff`` at ``88ff2d7`` rebuilt nothing and listed 17 files. The
abstract and the Liberty views equal the committed ones in ``views/``; the design files were:

.. code-block:: text

   a28dd736a711614d357021039ff31f6075f1ddefd58a9ea2292f66746bf8df25  gds/barbtail.gds
   b3083f1ea9bdc44212d14031e1fa20fd9973f38fef6e0639df52718c354469a3  lef/barbtail.lef
   86d2418341f111d46aca911ed5c2ed2e452261aa58dc6b6907d3fbbccd420cc2  lib/barbtail_fast.lib
   e778949640e3177fd88a4359f9b5e5fb3aa7f9f37a6b69d17b0f47d294bfdeac  lib/barbtail_slow.lib
   a0e4aea4044736a0464b17098e146cc0b85fa6a4a7db52386ca8e55032b66e7c  lib/barbtail_typ.lib
   ede1fade69d6134e6d9d4e6a477ed4a48adeed399e4e0fad95295af28a71814e  sdc/barbtail_func.sdc
   f3ac307f8646952a6d80966014fb9ad9d097f81a207362909f42decbb9d76c43  sdc/barbtail_shift.sdc
   9de470d5e43c5bfd02b25a027cfe40de6af00729ed516093772f41b95974a309  spef/barbtail_fast.spef
   307847d06ec6f2949453256b07259dc379736a86fc339bd98dbdc57a332c3616  spef/barbtail_slow.spef
   e2f6201d8c84ede425179dd8da4abaae3b545aa5e220c24dc6ee7ed476865ed5  spef/barbtail_typ.spef
   7dc5b0a0312be69d2ca1defe5662d988238336c4169cbbc594132560db0c9f96  verilog/barbtail.v

The GDS and the SPEF carry the time of their build, so their checksums belong to that build alone.
