Release 1.0
===========

Release 1.0 hands the macro ``barbtail`` to chip integration. Its design is that of commit ``88bd52c``: the RTL
frozen at ``a9166a0``, the macro's flow and constraints unchanged since ``74ef1dd`` (run ``closure``), and the test
row's flow with the clock feed and repeaters of ``runs/row_feed.rst``. Later commits change documents and records
only.

Released database
-----------------

The released database is the macro of run ``closure``. ``make signoff`` from a clean checkout rebuilt it (below),
and every stage database it wrote through detailed routing had the same SHA-256 as the one of run ``closure``.

``make signoff`` was started as one command in a clean clone of commit ``9908764`` with an empty home folder.
The macro's stages took 133 s (synthesis), 1,121 s (floorplan to placement), 1,300 s (the three clock-tree
stages), 668 s (global route), 3,868 s (detailed route), 2,686 s (ECO) and 362 s (patch and final) on 8 threads,
beside other runs. Each database it wrote equals the one of run ``closure`` in the build folder, byte for byte;
these are the first 16 hex digits of their SHA-256:

.. code-block:: text

   2_1_floorplan.odb      44beb9f8c728ff8d
   3_2_place.odb          8746b8dd0aa35db9
   4_3_repair.odb         57be8bc51f2a687a
   5_2_detail_route.odb   2f738fca22f81d9a
   5_3_eco.odb            3ce1c19dd72ff374
   6_final.odb            c95e8147bae25a2c

The abstract, the netlist and the three Liberty views it wrote are equal to the committed ones. The GDS differs
only in its time stamps (KLayout's layout comparison finds the two equal), and each SPEF only in its date line.
The whole sign-off run of the macro in that clean clone (85 minutes on 8 jobs) gave:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS barbtail: 30 passed; not applicable: lock, frozen, levels, faults

with every recorded figure as in run ``closure`` (setup WNS +0.007879 ns, hold WNS +0.036953 ns, 61.764 mW).
``lock`` was not applicable there, because the clone had no copy of the locked limits beside it to compare with;
the runs in the project's own folder passed it. The row of that commit lacks the repeaters on ``scan_en`` and
``test_mode`` (``runs/row_feed.rst``), so its row is not the released row.

The row's whole run in that clone, on the row of ``9908764``, gave SIGNOFF FAIL with 27 passed: ``electrical``
failed on the slew of ``scan_en`` that ``88bd52c`` repaired, and ``parasitics`` stayed open ('tool:'). The project's
own checks that followed all passed on the rebuilt databases: the clock tree at three corners (port registers
2.338 to 2.623 ns at slow, skew 0.362 ns), the scan shift of all eight chains of the routed netlist, the flat row
timing (0 of 360 chain paths over 50 ps at slow and fast), the row check (12 of 12), the four-state simulation at
both levels and the throughput (5.99, 4.18 and 3.94 cycles a point at 6, 8 and 12 multipliers); each damaged input
was refused. The command took 6 h 0 min (21644 s) from 19:49 UTC, with other runs beside it.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - level
     - run
     - verdict
   * - ``barbtail``
     - whole run, run ``closure``
     - SIGNOFF PASS, 29 passed, none open
   * - ``barbtail``
     - ``signoff run --release``, run ``release_1_0``
     - SIGNOFF PASS, 31 passed (``rebuilt`` 4 of 4 and ``record`` 16 of 16 among them); ``frozen``, ``levels``
       and ``faults`` not applicable
   * - ``barbtail_row``
     - whole run, run ``row_final``
     - SIGNOFF OPEN, 29 passed, open on ``parasitics`` alone (a tool: item); ``frozen``, ``rebuilt``,
       ``goals`` and ``faults`` not applicable
   * - ``barbtail_row``
     - ``signoff run --release``, run ``release_1_0``
     - SIGNOFF FAIL, 29 passed, failed on ``parasitics`` alone, which a release may not leave open

The release run of the macro took 56 minutes on 6 jobs beside other runs. Its DRC item notes that the kit's extra
rule sets were not run, because the release holds over 10,000 cells; the whole run of ``closure`` ran them and
found no violation.

What stays open
---------------

- ``barbtail_row:parasitics`` (a fault of the command, 'tool:'): the 180 chain nets between abutted strips join pin
  to pin and carry no wire, and the parasitics check reads each as unrouted. It was run again with version 1.6d of
  the command with the same result. ``make check-row`` stands in (12 of 12 items). Under the release bars nothing
  may be open, so the row cannot pass them while this stands.

Views
-----

The committed views (``views/``) are those of run ``closure``, written by ``make views`` and copied by
``make commit-views``; the ``rebuilt`` item of each macro run compares them with the views it rebuilds.

.. code-block:: text

   1d8571ecb67e5bb52e4277827e9c0a1a6cc821401ef138640396a29015ba32f8  views/barbtail.lef
   2876b031f5c2dd889a18c8442de6a00db51384ab33dee65ed16365b12a06ec03  views/barbtail_slow.lib
   639c496955d2cdad760b9302a6d03cdee44548dcb2f1c3aa4d0118bc9e9f3ac2  views/barbtail_typ.lib
   0e963a10648d3142e502e6922659be4cf0d54c296f445afe99b86c53ece5fd03  views/barbtail_fast.lib

``make handoff`` gathers the views of the released database under ``build/handoff/`` with their
``MANIFEST.sha256``; the netlist, the SPEF and the GDS are built, never committed. Run in the clean clone after its
``make signoff`` and brought to commit ``96d06f6``, it rebuilt nothing and listed 17 files; the design files were:

.. code-block:: text

   44e7181ccea71ef2534db3fdcf28210c6457cd9342485598fff768dd94a95076  gds/barbtail.gds
   1d8571ecb67e5bb52e4277827e9c0a1a6cc821401ef138640396a29015ba32f8  lef/barbtail.lef
   0e963a10648d3142e502e6922659be4cf0d54c296f445afe99b86c53ece5fd03  lib/barbtail_fast.lib
   2876b031f5c2dd889a18c8442de6a00db51384ab33dee65ed16365b12a06ec03  lib/barbtail_slow.lib
   639c496955d2cdad760b9302a6d03cdee44548dcb2f1c3aa4d0118bc9e9f3ac2  lib/barbtail_typ.lib
   ede1fade69d6134e6d9d4e6a477ed4a48adeed399e4e0fad95295af28a71814e  sdc/barbtail_func.sdc
   f3ac307f8646952a6d80966014fb9ad9d097f81a207362909f42decbb9d76c43  sdc/barbtail_shift.sdc
   18822dc6bfcc38d0534e6cae9de801e0f4143bb2ba9700defbfd7d5fd607395e  spef/barbtail_fast.spef
   4a2db8d6d6b00502b3b148792e878eec16b6287494fffb48bf946f29474efcbe  spef/barbtail_slow.spef
   283ba251b9cd23bfe4815c902c34cb4ff3726e23b23cf8cfce63e199b5827345  spef/barbtail_typ.spef
   cb59dc87687732547a43a2545f7651646d44e7cd94fc135e43e50df30142dbf1  verilog/barbtail.v

The GDS and the SPEF carry the time of their build, so their checksums belong to that build alone.
