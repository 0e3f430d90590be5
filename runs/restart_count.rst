Run restart_count
=================

Run ``restart_count`` lays out the RTL of ``384b0bb``, in which a restart record moves the west index of the
boundary link by its count alone, and signs both levels off with ``make signoff`` at ``a2ec5b0``.

Cause
-----

Simulation of the RTL of release 1.4 (``c6e22ce``) at the ports of ``barbtail_row`` showed two inputs that hang a
row. With independent feeds, a core reset of a strip while its east neighbour waited for the first row of a frame
that the strip had not admitted; and under one readout, a core reset of a strip between frames while the other
strips took the next frame's sof. In both, the restart record reached the neighbour in ``WAIT_FIRST``, and the
link raised the west index to the next frame's (``west_floor`` in ``chain_boundary.sv``, ``lose_link`` in the
model), on the guess that the west instance had admitted the frame that ended. It had not, so the neighbour
counted the strip's next first-row record as a later frame's, paired frames one apart and stopped on a record
of a frame that it never ran.

A third input, both resets of one strip asserted together while the others run, cleared the strip's frame index
and hung a shared readout behind the west neighbour's first-row record.

Fix
---

The rule is gone: the west index moves only at a west first-row record and by a restart record's count. The
model does the same. The chain case's west stream had relied on the rule, with two restart records of count 0
before frame 2's records; the case takes the locked ``west_bnd.hex``, whose second record counts the dropped
frame 1 (``c00001``), and the generator and the macro bench find that record by its type.

Both resets of one instance may now be asserted together only with those of every other instance of the row
(specification, Frame index; interface, Reset release order; integration notes, Resets), and no outcome is
stated for other input. The design is not changed for it.

``make row-link`` (``checks/row_link.sh``) makes eight runs of the row bench's new tests ``feeds_reset`` (short
and long resets) and ``shared_reset``, strips 0 to 2. On the RTL of ``c6e22ce`` all eight stop the row:

.. code-block:: text

   ERROR ... row stopped at cycle 123208: FRAME_COUNT 3 3 1 4, expected 4 4 2 4
   ERROR ... row stopped at cycle 56113: FRAME_COUNT 0 1 1 1, expected 2 3 3 3

On the mended RTL all eight pass, the neighbour losing the pairs of one frame only:

.. code-block:: text

   strip 1 frame 2: 0 pair words, 4 in the model, a head due
   strip 1 frame 3: 14 pair words, 14 in the model, all due
   strip 1: LOST_LINKS 1

``make row-align`` 12 of 12, ``make row-cut`` 9 of 9, the model's unit tests (22) and the sign-off benches of
both levels (16 of 16 each) pass on the mended RTL. The model's test of a late west release now expects the
frames of the same camera frame to pair; it expected pairs one frame apart before.

Stages
------

``make build/barbtail/6_final.gds views build/barbtail_row/6_final.gds`` on 8 threads ran every stage from
synthesis; the row's stages read the new views, copied into ``views/`` by the ``commit-views`` recipe before
they began. CI ran beside the clock tree and routing stages.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 151 s
     - 115,036 cells
   * - floorplan to placement
     - 1,152 s
     - utilization 63.3%, overflow 0
   * - clock tree, balancing, repair
     - 104 s, 1,158 s, 548 s
     - utilization 67.5%, clock skew 0.439 ns on the estimate
   * - global route
     - 700 s
     - 1,668 memory diodes placed, overflow 0, setup WNS +0.012 ns, hold +0.052 ns on the estimate
   * - detailed route
     - 2,907 s
     - 0 markers, 0 antenna nets after 1 repair round
   * - ECO
     - 1,754 s
     - 1 early clock pin delayed, 6 memory pins buffered, 6 memory diodes, 367 nets rerouted, 0 markers
   * - patch, ports
     - 139 s, 1,880 s
     - 0 notches, 80 nets rerouted, 0 markers
   * - timing ECO, final
     - 1,302 s, 218 s
     - 1 cell upsized, 11 hold buffers, 24 nets rerouted; GDS 88.5 MB
   * - row
     - about 6 minutes
     - routed with no marker; GDS 96.1 MB

Strict antenna deck
-------------------

``make antenna-strict ANTENNA_GDS=build/barbtail/6_final.gds ANTENNA_TOP=barbtail`` on the final GDS (1,838 s)
found 16 items on two gates, each at Metal4 and every layer above:

.. code-block:: text

   Ant.b_Metal4 barbtail gate at (1367.71, 1974.28) - (1368.27, 1974.40), metal ratios summed 201.2
   Ant.b_Metal4 barbtail gate at (1497.29, 1045.34) - (1497.42, 1046.34), metal ratios summed 200.5

The first lies inside ``u_region_stats.u_bank_b.u_macro`` beside its pin ``A_DIN[4]`` (net ``net23594``, driven
by ``place23595``, an ``sg13g2_buf_2``). Its diode ``memory_diode_286`` stands 190 um away, at (1339.58, 1784.73),
because the pin sits at the corner where the bank's keep-out meets the equivalence table's, and the route joins
the diode only above Metal4. ``make check-diodes`` passes it, since the reach from that pin's nearest row site
allows it. The second is an input of the flip-flop ``u_chain_result.arbiter_data[18]`` (``sg13g2_sdfrbpq_1``). The
layout of 1.4 had no memory pin over the limit; the two standard-cell inputs that it had are gone with its route.

Both stand as misses. A fix, a scripted ECO on the routed database that reroutes ``net23594`` so that it reaches its
diode below Metal4 or adds a diode on the pin's side, was not made, because the new layout would need a new
sign-off of both levels.

Sign-off
--------

``make signoff NUM_CORES=8`` at ``a2ec5b0``, with ``signoff run --record`` at both levels, so that the changed
figures were written to ``runs/signoff.csv`` by this run:

.. code-block:: text

   SIGNOFF PASS barbtail: 30 passed; not applicable: frozen, levels, faults, record

Macro: setup WNS +0.331 ns at slow (``func``, ``u_read_scheduler.served[0]`` to a corner cache's clock gate),
hold WNS +0.050 ns at fast, clock slew at most 99.5 ps at typical, power 38.885 mW, IR drop 0.063%, DRC 0 (4,801
s, with the release run beside it), LVS 12 of 12, lines 98.8% and branches 97.9%, mutants 90% and control mutants
95%.

.. code-block:: text

   SIGNOFF FAIL barbtail_row (not signed off): 26 passed; failed: mutants, slack; open: parasitics; not applicable: frozen, rebuilt, goals, faults, record
   fail output_setup/func/slow_1p08V_125C: -0.10247 ns (at least 0), u_strip3/east_bnd_data[23] to east_bnd_data[23]; 1 of 192 endpoints miss, by 0.1025 ns in all
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Row: rebuilt on the views of ``a2ec5b0``; setup WNS -0.102 ns at slow at one east end output (-0.029 ns at
``east_bnd_data[12]`` on 1.4), hold WNS +0.077 ns at fast, DRC 0 (2,427 s), LVS 10 of 10, bench 16 of 16,
gate-level simulation 24 of 24, mutants 86.7% (26 of 30, bar 85) and control mutants 65% (13 of 20, bar 70). The
control survivors include ones of ``chain_boundary`` (``west_take``, ``held_valid``, ``first_dropped``),
``corner_cache`` and ``config_cdc``, which the sign-off's row runs do not reach. The parasitics item stays open on
its 'tool:' reason, the same 180 abutted chain nets read as unrouted. No stage or test was changed for the misses.

The macro's release run (``signoff run --release``, started beside ``make signoff``) passed every check but
``record``: it compared its figures with those of 1.4, because the sign-off run had not yet written those of 1.5
(excepted endpoints 5,858 against 5,846). It was not run again, and the row's release run was not made.

``make signoff`` was stopped after the row's verdict, and its own checks were run by the same targets in a command
of their own beside the row's run: the scan shift (8 chains), ``make clock-check`` at three corners (skew 0.437,
0.291 and 0.216 ns, memory lead 1.247, 0.793 and 0.536 ns, port registers 2.419 to 2.650 ns at slow),
``make row-timing`` (0 of 360 chain paths over 50 ps at slow and fast), ``make check-row``, the four-state
simulation, the throughput (5.99, 4.18 and 3.94 cycles a point), ``make config-reset`` (222 of 222),
``make row-cut``, ``make row-align``, ``make row-link`` (8 of 8), ``make clock-power`` (14.202 mW),
``make idle-power`` (11.876 mW idle, 24.7% of 1.0's 48.041 mW; frame average 22.957 mW at 30 fps),
``make antenna-share`` and ``make check-diodes`` passed. The damaged inputs ran after them, and each was refused.

Not run
-------

- A repair of the memory input and the flip-flop input that the strict deck reads at 201.2 and 200.5.
- A fix of the row's output setup miss and tests for the row's surviving mutants.
- The strict antenna deck on the test row.
- A second ``make release``, and ``make handoff``.
