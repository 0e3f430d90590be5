Run memory_diodes
=================

Run ``memory_diodes`` lays out the final RTL of release 1.4 (``c6e22ce``) with an antenna diode beside every
memory input and every gate that a memory output drives, adds a timing ECO stage on the extracted layout, and signs
both levels off with ``make signoff``.

Cause
-----

A strict reading of the kit's antenna rules on the GDS of ``ca43bde`` (layout of ``fbdec95``) found two SRAM
address inputs over the limit of 200 at Metal4: ``u_region_grower.u_equivalence.u_macro/A_ADDR[5]`` at 232 and
``u_region_stats.u_bank_a.u_macro/A_ADDR[6]`` at 221. The kit's rules count a driver's or a diode's diffusion only
from the metal that joins it to the gate, and they count the wire and gates inside the SRAM's layout. OpenROAD's
``check_antennas`` judges an SRAM pin from its LEF and takes a driver as joined at every layer, and the kit's
``antenna.drc`` counts a driver that joins on any layer, so neither showed these nets. The strict copy of the deck
(``make antenna-strict``) zeroes a layer's ratio only where a diffusion joins the gate on that layer.

Fix
---

``flow/diodes.tcl`` places an ``sg13g2_antennanp`` beside each memory input, tied inputs and the memory clocks
included, and beside each cell input on a net that a memory output drives (specification, section Antenna diodes
at the memories). The global route stage places them after hold repair, before the nets are routed; the ECO stage
places them again for pins and gates that its buffers put on new nets; the final stage fails when a target has no
diode beside it (``make check-diodes``; ``make check-diodes-bad`` refuses the database after the clock tree, 1,652
of 1,652 targets without a diode).

A first placement at each pin's own spot, left to ``detailed_placement``, left 225 of 1,652 targets more than
30 um from their diode, up to 248 um, because the rows beside the memory pins were full. The diodes now take the
nearest free row slot within a reach and are fixed (FIRM), so that legalisation moves the logic under them, in up
to five rounds for gates that legalisation moves. A run of that form without the row's orientation left 842
diodes with their supply pins on the wrong rail (PSM-0069 in the global route stage); the diodes now take the
row's orientation.

.. list-table:: Diodes on the final database
   :header-rows: 1
   :widths: 40 20 40

   * - Targets
     - Count
     - Distance from pin to diode
   * - memory inputs
     - 1,382
     - 21.1 to 250.4 um, median 23.4 um; 1,227 within 30 um
   * - gates on memory outputs
     - 270
     - 1.6 to 8.8 um, median 3.5 um
   * - diodes
     - 1,861
     - 1,667 memory diodes, 194 from the router's antenna repair

The memory inputs further than 30 um are those near the two corners where a statistics bank's keep-out meets that
of the row buffer or the equivalence table, which leaves no row within 20 um of those pins.

Timing ECO
----------

The first sign-off run of this layout read setup at slow 0.559 ns short, at 4 of 23,328 endpoints: the depth
port's paths from ``depth_valid`` into ``u_integral_builder.depth_ready`` and ``u_chain_boundary.admit_index[5:3]``,
through an ``sg13g2_nand2_1`` driving 96 fF and a ``buf_1`` driving 153 fF. The ECO stage's own last figure
(+0.071 ns) was read on the parasitics of its first route, which the nets it reroutes keep. Stage ``5_6_timing``
(``flow/barbtail/timing_eco.tcl``) extracts the routed layout at slow and fast, each in a session of its own,
repairs setup with a margin of 0.15 ns and hold with 0.05 ns, places only the new and resized cells and reroutes
their nets: 3 cells upsized and 18 hold buffers, 45 nets rerouted, no router marker and no antenna net; setup at
slow from -0.526 to +0.236 ns, hold +0.050 ns on its own extraction. The first sign-off run was stopped after
that reading (its LVS had passed, 12 of 12).

Stages
------

``make build/barbtail/6_final.gds`` on 8 threads ran every stage from synthesis in an empty build folder; sign-off
runs, the strict antenna deck and trial sessions ran beside the detailed route, ECO, ports and timing stages.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 150 s
     - 115,168 cells
   * - floorplan to placement
     - 908 s
     - utilization 63.3%, overflow 0
   * - clock tree, balancing, repair
     - 90 s, 986 s, 369 s
     - utilization 67.5%
   * - global route
     - 625 s
     - 1,664 memory diodes placed, overflow 0, both supplies connected
   * - detailed route
     - 3,372 s
     - 0 markers, 0 antenna nets after 2 repair rounds (34 nets after the first route)
   * - ECO
     - 2,025 s
     - 406 early clock leaf nets delayed, 3 memory pins buffered, 3 memory diodes, 2,134 nets rerouted, 0 markers
   * - patch, ports
     - 154 s, 1,984 s
     - 20 ports, 84 nets rerouted, 0 markers
   * - timing ECO, final
     - 1,076 s, 223 s
     - as above; GDS 88.7 MB

Strict antenna deck
-------------------

``make antenna-strict ANTENNA_GDS=build/barbtail/6_final.gds ANTENNA_TOP=barbtail`` on the GDS before the timing
ECO (1,926 s), and the same deck on the final GDS (1,988 s), found no gate over the limit at any memory pin, and 18 items on two gate inputs of standard cells:

- ``_119622_/A1`` (``sg13g2_o21ai_1``, net ``u_region_stats.hold[23]``): 200.6 from Metal3 on. OpenROAD's
  ``check_antennas`` reads 199.88 at Metal3 on this pin, just under its limit, so no repair round took the net.
- ``place22934/A`` (``sg13g2_buf_1``, net ``_061454_``): 200.0 from Metal4 on.

Both are under the ratio of 220 that the sign-off command's notes allow to stand (closing, section ihp-sg13g2),
and both are misses against the kit's limit of 200; no stage repairs them yet. A repair with a ratio margin on the routed layout (``repair_antennas
-ratio_margin``) would take nets such as the first, which OpenROAD reads just under the limit.

Sign-off
--------

``make signoff NUM_CORES=9`` at ``7accc64``, with ``signoff run --record`` at both levels, so that the changed
figures (excepted endpoints 5,846, cell area, power) were written to ``runs/signoff.csv`` by this run:

.. code-block:: text

   SIGNOFF PASS barbtail: 30 passed; not applicable: frozen, levels, faults, record

Macro: setup WNS +0.215 ns at slow (``func``), hold WNS +0.050 ns at fast, clock skew 0.432 ns, clock slew at
most 135.8 ps (the typical corner's miss of ``fbdec95`` is gone), power 39.293 mW, IR drop 0.062%, DRC 0
(4,096 s), LVS 12 of 12, lines 98.8% and branches 97.9%, mutants 90% and control mutants 95%.

.. code-block:: text

   SIGNOFF FAIL barbtail_row (not signed off): 26 passed; failed: mutants, slack; open: parasitics; not applicable: frozen, rebuilt, goals, faults, record
   fail output_setup/func/slow_1p08V_125C: -0.028786 ns (at least 0), u_strip3/east_bnd_data[12] to east_bnd_data[12]; 2 of 192 endpoints miss, by 0.03354 ns in all
   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Row: rebuilt on the views of ``7accc64``; setup WNS -0.029 ns at slow (+0.003 ns on ``fbdec95``), hold WNS
+0.066 ns at fast, DRC 0 (2,305 s), LVS 10 of 10, bench 16 of 16, gate-level simulation 24 of 24. The surviving
mutants include ones in the frame index logic of ``chain_boundary`` (``west_floor``, ``ending``, ``west_take``,
``first_dropped``), which the sign-off's row runs do not reach. Both misses stand; no stage or test was changed
for them.

``make signoff`` was stopped after the row's verdict, and its own checks were run by the same targets in a command
of their own, beside the row's run: the scan shift (8 chains), ``make clock-check`` at three corners (skew 0.454, 0.329 and
0.249 ns, memory lead 1.179, 0.755 and 0.514 ns), ``make row-timing`` (0 of 360 chain paths over 50 ps at slow and
fast), ``make check-row``, the four-state simulation, the throughput (5.99, 4.18 and 3.94 cycles a point),
``make config-reset`` (222 of 222), ``make row-cut``, ``make row-align`` and ``make clock-power`` (14.607 mW)
passed, as did ``make idle-power`` (12.039 mW idle, 25.1% of 1.0's 48.041 mW; frame average 23.221 mW at 30 fps),
``make antenna-share`` and ``make check-diodes``. The damaged inputs of the own checks ran after them, and each was refused (scan shift, clock
check on the placed database, row timing against the typical view, damaged row, clock power without gates, idle
power without an idle window, abstract without a gate area, database without memory diodes).

Not run
-------

- A fix of the row's output setup miss and tests for the row's surviving mutants.
- A repair of the two standard-cell inputs that the strict deck reads at 200.0 and 200.6.
- The strict antenna deck on the test row.
- ``make release`` and ``make handoff`` at this commit.
