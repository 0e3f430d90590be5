Barbtail-DPU integration
========================

A chip uses four ``barbtail`` instances abutted west to east in one row, one for each 256-column strip of the
1024-column frame. Each instance is a hard macro of 1561.44 x 2029.86 um with its own AHB-Lite slave, depth stream,
resets and scan ports. Neighbours exchange boundary records and result chain words through pins that meet at
their common edge. The test row ``barbtail_row`` is the reference arrangement, with ``u_strip0`` at the west end
and ``u_strip3`` at the east end, and it is built and checked by sign-off runs on the macro's views as a chip
would be.

Every figure below names the run that measured it. ``closure`` is the macro that passed sign-off, built from the
frozen RTL, and ``row_final`` the test row built on its committed views with its present clock feed (``row_closure``
was the same row with the earlier feed).

Placement and abutment
----------------------

.. figure:: images/barbtail_row.png
   :width: 100%

   The routed test row, drawn by ``make row-picture`` from its final database. The strips are shown by their
   outlines and pins, and the cells and signal wires of the row fill the channel around them.

The four instances are placed in one orientation, unrotated (R0) in the test row, at one height, and each starts
exactly where its west neighbour ends. A mirror about the vertical axis is not possible, because it would bring
the east chain pins to the west edge. Abutted, every east chain pin lies on the west pin of the same name in the
next instance, so the 60 links between two neighbours need no wire. The chip's extraction reads these links as
unrouted nets, as the test row's does.

The abstract blocks Metal1 to TopMetal1 over the whole outline. The test row keeps one row (3.78 um) and eight
sites (3.84 um) around the strips free of cells, and routes its own signals in a channel outside them.

.. list-table:: Test row (run ``row_final``)
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - die
     - 6326.40 x 2113.02 um
   * - origin of ``u_strip<i>``
     - x = 40.32 + 1561.44 i um, y = 41.58 um
   * - channel around the strips
     - 40.32 um (84 sites) west and east, 41.58 um (11 rows) north and south
   * - chain pins on their neighbour's pins
     - all 60 of every abutted edge (``make check-row``, 12 of 12 items)
   * - cells of the row
     - 640 port, clock and distribution cells, 1,386 hold delay cells, 679 antenna diodes
   * - detailed route
     - no router violation, no open or short

The west inputs of ``u_strip0`` and the east outputs of ``u_strip3`` are the ends of the row. The chip holds
``west_bnd_valid`` and ``west_res_valid`` of ``u_strip0`` at 0, or drives them from a source of its own, and
takes the east result chain of ``u_strip3`` to its consumer. The east boundary link of ``u_strip3`` can be left
with ``east_bnd_ready`` at 1.

Pins
----

The AHB-Lite slave, the clocks, the resets and the scan ports are on the north edge between the two north
memories, and the depth stream is at the centre of the south edge. Both groups are on Metal2 at two tracks
(0.96 um) a pin. The chain pins are on Metal3 in the channel at mid-height of the west and east edges, at three
tracks (1.26 um) a pin, and every west pin is at exactly the height of its east twin. The supply pins are the
TopMetal1 straps. Inside the macro, signals use Metal1 to Metal5.

The table is generated from the committed abstract by ``make pin-table`` (``flow/pin_table.py``), which
``make commit-views`` repeats with every new abstract. Positions are pin centres measured from the lower left
corner of the macro, x along the north and south edges and y along the west and east edges.

.. include:: integration_pins.inc

Clocks
------

``clk`` (8.51 ns) enters at the north edge, where a fixed trunk carries it to the core centre. The tree below
brings it to every port register of ``clk`` between 2.0 and 2.7 ns after the pin at the slow corner, aiming at
2.35 ns, and clocks the memories about 1 ns ahead of the flip-flops. ``hclk`` (20 ns) is asynchronous to ``clk``
and clocks the register file and the fabric side of the configuration crossing.

The chip feeds the ``clk`` pin of each instance without balancing the four instances against each other. The
chain ports count their budgets from the mean clock arrival at the port registers, and their minimum input and
output delays of -0.35 ns leave 0.35 ns of hold margin on each side of a link. The receiving instance may
therefore clock its port registers up to 0.7 ns after the sending one without a hold violation. The four trees
are identical, so at one corner this difference is the skew between the ``clk`` pins of two neighbours plus the
on-chip variation of the two trees, and the chip must keep it within 0.7 ns. Setup across a link is met by the
short paths on both sides, which are a port register and a port buffer each. The chip confirms both by timing the
chain paths with the Liberty views, which count each instance from its own ``clk`` pin. The window of 2.0 to
2.7 ns tells the chip where the port registers lie for its own paths to the depth stream, whose budgets count
from the same mean.

The test row feeds ``clk`` and ``hclk`` from its north pins through a small and a large inverter, then one
inverter for each half of the row, which drives a wide trunk along the north channel to an inverter just above
the clock pin of every strip (``runs/row_feed.rst``). At the slow corner ``clk`` reaches the strips 0.518, 0.426,
0.421 and 0.488 ns after the row's pin (run ``row_final``). Because the row times its depth budget from its own
``clk`` pin, the feed of an outer strip and the macro's insertion both count against that budget: ``depth_ready``
meets output setup by 0.023 ns at the slow corner (run ``row_final``), and missed by 0.149 ns with the buffered
trunks of run ``row_closure``, which fed the east strip at 0.694 ns. A chip that counts the depth stream from its
own pin in the same way must feed each instance within about 0.54 ns at the slow corner; one that times it from
the mean arrival at the port registers, as the macro's constraints do, has the macro's own margin of 3.0 ns on this
path.

.. list-table:: ``clk`` of the macro (``make clock-check``, run ``closure``)
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Figure
     - Limit
     - slow
     - typical
     - fast
   * - insertion at the port registers
     - 2.0 to 2.7 ns at each, slow corner
     - 2.339 to 2.623 ns
     - 1.524 to 1.713 ns
     - 1.061 to 1.210 ns
   * - skew over the flip-flops
     - 0.5 ns
     - 0.362 ns
     - 0.257 ns
     - 0.192 ns
   * - memory lead
     - about 1 ns
     - 1.192 ns
     - 0.761 ns
     - 0.517 ns

Resets
------

``rst_n`` resets the core. It is asserted asynchronously and released through a two-stage synchronizer on
``clk``, so it may be driven from any clock or none. ``hresetn`` resets the register file and must be released
on an ``hclk`` edge, as AHB-Lite requires, because the slave uses it without a synchronizer. Its release is timed
as recovery and removal against ``hclk`` within the AHB-Lite input budget of 9.0 ns. The test row gives each
instance reset pins of its own, each through one buffer, and a chip can do the same or share them.

.. list-table:: A reset of one instance alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the release
   * - ``rst_n``
     - ``depth_ready``, ``west_bnd_ready`` and ``west_res_ready`` are 0, and ``east_bnd_valid`` and
       ``east_res_valid`` are 0. The register file takes AHB-Lite transfers as usual.
     - The core asks the register file for a fresh copy of the committed configuration and takes no pixel
       until it has arrived. It sends a restart record east on the boundary link and a restart header on the
       result chain, and its east neighbour stops pairing for the rest of a frame that is live or waits for its
       first row, and counts a lost link.
       Pixels of a frame that the reset cut are discarded, and the next frame starts at the next
       ``depth_sof``. The frames that the reset dropped have no pairs at either neighbour, and every later
       frame pairs with the same camera frame.
   * - ``hresetn``
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, and the bus is ignored. The depth and chain ports are not
       affected.
     - The registers read their reset values and the core keeps the configuration it holds. Nothing reaches
       the core until the next write to ``COMMIT``.

The outcome at each port is given in *Barbtail-DPU interface*, section Resets of one domain, and the outcome of
each order in which the four instances leave their core resets in its section Reset release order. At power-up
the chip must offer the first ``depth_sof`` to an instance only after all four have left their core resets and
read ``CORE_CONFIGURED`` as 1, so that no instance begins its first frame while a neighbour is still in reset.
Both resets of every instance must be asserted together at power-up, because only that clears the frame index
that keeps neighbours on the same camera frame (*Barbtail-DPU specification*, section Frame index). Both resets
of one instance may be asserted together only with those of every other instance of the row, as at power-up: an
instance whose frame index is cleared while the others run cannot tell which camera frame it admits next, and
no outcome is given for that input. A reset of either domain alone may come at any moment.

Configuration
-------------

Each instance has its own register file and AHB-Lite select. After ``hresetn`` has been released, software
configures the four instances in this sequence:

1. Read ``ID`` (offset 0x000) of each instance, which must give 0xBA7B0001.
2. Write the registers that are the same in every instance. These are ``FRAME_ROWS``, ``DEPTH_NEAR``,
   ``DEPTH_FAR``, ``DEPTH_STEP``, ``SIN2_H``, ``COS2_V``, ``KU_HSTEP``, ``KV0``, ``KV_HSTEP`` and the matrix
   ``M00`` to ``M22``.
3. Write the registers of each strip from the table below.
4. Write any value to ``COMMIT`` in each instance.
5. Poll each instance until ``COMMIT`` reads bit 0 (``COMMIT_PENDING``) as 0 and ``STATUS`` reads bit 0
   (``CORE_CONFIGURED``) as 1.
6. Start the depth streams with ``depth_sof``.

.. list-table:: Registers of strip ``s`` (0 to 3)
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Setting
   * - ``CHAIN_ID``
     - ``s``, so that every packet on the result chain names its strip
   * - ``CTRL.PAIR_EN``
     - 0 on strip 0, which has no west neighbour and would otherwise wait for a first-row record that does not
       come and stall after nine rows. 1 on strips 1 to 3 when cross-strip pairs are wanted.
   * - ``CTRL.POINT_STREAM_EN``
     - 1 on at most one instance of the row, because four point streams would overload the last link
   * - ``KU0``
     - ``2^24 * (256 s - 3 - cx) / fx`` in signed Q7.24, the value at strip column 0 (frame column
       ``256 s - 3``), with ``cx`` and ``fx`` of the whole frame in pixels. With ``cx`` on a whole column it
       equals ``(256 s - 3 - cx) * 2 * KU_HSTEP``.

Staged registers read back the staged value, not the one in use. A committed set takes effect in each instance
at its next frame admission. To change the configuration of all four at one frame, commit in every instance and
wait until each reads ``COMMIT_PENDING`` as 0 before the ``depth_sof`` of that frame is offered. ``FRAME_COUNT``,
``LOST_LINKS``, ``DROPPED_POINTS`` and ``EARLY_SOFS`` report each instance's frames, and the sticky bits of
``STATUS`` show whether the last three have ever been non-zero since the last fabric reset.

Depth stream
------------

Strip ``s`` receives frame columns ``256 s - 3`` to ``256 s + 258`` of each row, 262 pixels, so each halo pixel
reaches two instances. Halo pixels outside the frame are sent as 0. All instances must run all frames with the
same ``FRAME_ROWS``. With ``PAIR_EN`` set, an instance whose west neighbour does not run a frame stalls after
nine rows until the neighbour begins one. One camera readout may feed the four streams together, stalling all
four when any one is not ready, or the streams may be fed independently. While all instances run all frames,
the boundary link is free of deadlock either way.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps 4.0 um wide, one of each net every 75.6 um
across the macro, with positions in the pin table. Inside, the Metal1 rails, the Metal5 straps and the supply
pins of the memories all join these straps, and the memories' array supply joins ``VDD``. The chip joins the grid from
TopMetal2, which the macro does not use, with horizontal straps that cross the TopMetal1 straps and vias at every
crossing. TopMetal1 itself is blocked over the macro. The test row does this with TopMetal2 straps 4.0 um wide at a
pitch of 25.2 um and an offset of 2.0 um, at which no strap crosses the end of a TopMetal1 strap only in part,
where no via would fit:

.. code-block:: tcl

   add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 25.2 -offset 2.0
   define_pdn_grid -name strips -macro -cells barbtail -voltage_domains CORE
   add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

The static drop limit of 2% per rail is shared out between the levels, because their drops add. The macro takes
1.5% (18 mV of the nominal 1.20 V), and the chip's grid from its supply to the straps of the macro takes 0.5%
(6 mV). The macro's drop is computed with every TopMetal1 strap fed along its whole length, so the chip's straps
should cross them at a pitch like the test row's.

.. list-table:: Static drop at the bench workload, typical corner
   :header-rows: 1
   :widths: 30 14 28 28

   * - Level
     - Limit
     - Measured
     - Run
   * - macro
     - 1.5%
     - 0.07% on ``VDD`` (0.82 mV), 0.05% on ``VSS``
     - ``closure``
   * - test row
     - 0.5%
     - 0.03% on ``VDD`` (0.37 mV), 0.05% on ``VSS``
     - ``row_final``

The committed views are those of release 1.1 (run ``closure_1_1``). One instance of release 1.1 draws 38.2 mW
with the workload of its bench at 8.51 ns and the typical corner, 13.8 mW of it in the clock network, and
11.4 mW when idle with both clocks running, its configuration loaded and no transfer on any port (run
``closure_1_1``, ``make idle-power``). At 30 frames a second a strip computes for 13.7 ms of each 33.3 ms frame,
so an instance averages 22.4 mW over a frame. Release 1.0 drew 61.8, 28.7 and 48.0 mW and averaged 53.7 mW (run
``closure``). The test row, four instances of release 1.0 and its own cells, draws 247.3 mW with the row bench's
workload (run ``row_final``); the row has not yet been rebuilt on the views of 1.1.

Timing views
------------

The Liberty views ``barbtail_slow.lib``, ``barbtail_typ.lib`` and ``barbtail_fast.lib`` model the macro at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, with the kit's memories at their
fast corner of -55 C in the last. Each was written in a session that loaded its own corner alone, because
``write_timing_model`` gives every view the slowest clock-to-output when several corners are loaded. The chip
should read them the same way, one corner in each timing session.

The views were written from the functional constraints, without a driving cell on the clock pins, so that no arc
carries a driver's delay. ``write_timing_model`` leaves the constraints' 5% derates out of the model, and the
chip's own derates reach only its delay arcs. The setup and hold arcs of every input are therefore raised by what
the derates add to that input's check inside the macro, 0.06 to 0.33 ns at the slow corner and 0.03 to 0.14 ns
at the fast one (views of run ``closure``). The chip must not derate the check arcs of ``barbtail`` a
second time. The clock-to-output arcs are left at their nominal value, and the chip derates them as cell arcs.
The arcs of ``rst_n`` and ``hresetn`` are kept as written, because they stand for a delay bound and a recovery
check. The views cover the functional mode only, and ``scan_en`` and ``test_mode`` have no arcs.

The SPEF files come from the flow's extraction rules, which are nominal, with the capacitance taken 12% higher
for the slow corner and 12% lower for the fast corner and the resistance nominal at both. The mode constraints
``barbtail_func.sdc`` and ``barbtail_shift.sdc`` count their port delays from the mean clock arrival at the port
registers through ``at_mean_arrival``, a procedure of the sign-off command's ``/opt/signoff/sdc.tcl``. A tool
without it must replace those lines with its own reference before it reads them.

``make row-timing`` compares the slack of each chain path between neighbours on the Liberty views with flat timing
of the routed netlists and their parasitics, and the specification asks for agreement within 50 ps. The views
are written with the chain inputs driven by ``sg13g2_buf_4``, the neighbour's own output port buffer, because the
first cell behind each chain input follows its input slew closely (``runs/row_timing_views.rst``). The figures
below come from the views of run ``closure`` in the row of run ``row_final`` built on them.

.. list-table:: Chain paths, Liberty views against flat timing (views of run ``closure``, row of run ``row_final``)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Paths within 50 ps
     - Worst difference
   * - slow
     - 360 of 360
     - -0.026 ns in setup at ``bnd_ready[1]``, +0.033 ns in hold at ``bnd_valid[3]``
   * - fast
     - 360 of 360
     - -0.015 ns in setup, +0.019 ns in hold, both at ``bnd_ready[1]``

Antennas at the edge
--------------------

The abstract gives the antenna areas of every signal pin of the routed macro of release 1.6 (run
``second_reset``, commit ``f2e508a``).
An input carries the gate area of the cells that its net reaches inside, mostly one buffer or hold delay cell, and
an output the diffusion area of its driver. The six inputs with an antenna diode inside, ``ahb_hwdata[0]``,
``[1]``, ``[7]``, ``[8]``, ``[11]`` and ``[12]``, carry the diode's diffusion area as well. Gate and diffusion areas are
given at the top layer of the inside wire, because the cells may join the pin only through that layer. Every pin
also carries the area of its inside wire on each metal and via layer. The six inputs that reach no cell,
``ahb_haddr[1:0]``, ``ahb_hsize[2:0]`` and ``ahb_htrans[0]``, carry none. ``make antenna-share``
(``checks/antenna_share.py``) computes the figures below from the committed abstract.

OpenROAD's ``check_antennas`` and ``repair_antennas`` read the gate and diffusion areas but not their layer, and
leave the inside wire out. So the inside wire of an input takes an unseen share of the kit's limit of 200 for the
cumulative metal area against the gate area (rule Ant.b of the kit's layout rules, section Antenna Rules). That
share, the sum of the pin's ``ANTENNAPARTIALMETALAREA`` over its ``ANTENNAGATEAREA``, is at most 60 at 76 of the
132 inputs without a diode inside, and largest at ``ahb_hwdata[14]`` with 275.2. The sum counts every inside layer
as joined to the gate from the start and so bounds the share from above: the macro alone passes OpenROAD's check
and the kit's antenna deck, because before the top layer of the inside wire is made the gate sees only its own side
of the net. Once that layer joins the pin, the gate sees the whole inside wire and whatever the chip has joined to
the pin, so ``ahb_hwdata[14]`` and ``[2]``, whose bounds exceed 200 on their own, rely on a diode on the chip's side like the
others above 60. OpenROAD's per-layer figure for these pins was read on release 1.0's macro only (182.8 at
``ahb_hwdata[1]``). The inside vias take at most 2.31 of the limit of 20 for the via area (Ant.d), at
``depth_data[9]``.

The chip runs ``repair_antennas`` on the abstract with a ratio margin of at least 30, as the test row does, which
holds its own wire on a macro input under a ratio of 140 and leaves 60 for the inside wire. A margin of M percent
covers the inputs up to 2M. The inputs above 60 still get an antenna diode (``sg13g2_antennanp``) beside the pin on
the chip's side of the edge, before global routing. These are 15 AHB inputs (``ahb_hwdata[2]``, ``[4]``, ``[14]``, ``[15]``, ``[20]``,
``[22]``, ``[24]``, ``[25]``, ``[27]``, ``[29]`` and ``[31]``, and ``ahb_haddr[2]``, ``[4]``, ``[7]`` and ``[11]``,
62.1 to 275.2), four depth inputs (``depth_data[2]``, ``[4]``, ``[9]`` and ``[11]``, 66.1 to 119.4),
``east_res_ready`` (73.1) and 36 of the 58 west chain inputs (60.1 to 140.9). The chain inputs carry a
chip wire only at the ends of the row. ``make antenna-share`` prints the list.

A chip gate that a macro output drives is protected by the driver's diffusion, which OpenROAD counts at every
layer. At 47 outputs the driver joins the pin on the pin's own layer, and the gates they drive need no diode. At
the other 56, whose ``ANTENNADIFFAREA`` names a layer above the pin's, a gate sees its own wire on the lower layers
and up to 12.4 square microns of the macro's wire without the driver (``east_res_data[12]``). OpenROAD cannot tell
these apart, so each chip gate that one of them drives keeps a diode beside it. The abutted chain pins carry no
chip wire and get no diode: before the driver joins, the receiving gate of a link sees the wires of both instances,
by the same upper bound at most a ratio of 224.2 (``west_res_data[21]``), above the limit of 200, against
191.5 on the abstract of release 1.5 and 216.0 on that of release 1.1. The strict deck was not run on the row of
release 1.6, so whether a link reaches that bound is not known. The bound takes every inside layer of both sides as joined at once; the strict antenna deck
below reads the real ratios in the row's GDS.

The test row of release 1.1 (run ``release_1_1``) is built on the committed abstract. It places a diode 6 um
outside each strip input and one beside each gate that a strip drives (620 diodes), and its own antenna repair
added 43 more, 663 in all; the sign-off's antenna check and DRC pass it. The strict copy of the kit's antenna deck
(``make antenna-strict``), which lets a diffusion protect a gate only from the layer where it joins, read the row's
GDS and found no gate over the ratio at any abutted chain link or strip input, so the upper bound of 216.0 of that
abstract was not reached. On that row it also found ten gate inputs over 200: four on the row's own level, at
200.4 to 203.2, and six inside each instance, at 200.6 to 245.5, five of them input pins of the kit's SRAMs on nets
whose driver joins only through a higher metal. The kit's deck counts such a driver from the lowest layer, so a
clean DRC of the chip's GDS does not show these; the chip should run the strict reading on its own wires.

Inside the macro, every SRAM input and every gate that an SRAM output drives now has a diode beside it
(specification, section Antenna diodes at the memories). On the macro's GDS of release 1.5 (run
``restart_count``) the strict deck finds one SRAM input over the limit, ``A_DIN[4]`` of ``u_region_stats.u_bank_b``
at 201.2 from Metal4 on, whose diode lies 190 um away at a corner of keep-outs, and one flip-flop input at 200.5
(``u_chain_result.arbiter_data[18]``). Both stand as misses. The strict deck was not run on the rows of releases
1.2 to 1.5.

Scan
----

Each instance has eight scan chains on its ``scan_in[7:0]`` and ``scan_out[7:0]`` pins. Chains 0 to 6 hold the
``clk`` flip-flops and chain 7 the ``hclk`` flip-flops, so no chain crosses a clock, and the memories are not on
the chains. The test row gathers the chains into ``scan_in[31:0]`` and ``scan_out[31:0]``, eight bits for each
instance.

.. list-table:: Chains of one instance (``make scan-shift``, *Verification*, section Scan shift)
   :header-rows: 1
   :widths: 30 20 50

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 5
     - ``clk``
     - 1,499 each
   * - 6
     - ``clk``
     - 1,494
   * - 7
     - ``hclk``
     - 824

A shift runs both clocks at 40 ns (25 MHz) with ``scan_en`` and ``test_mode`` at 1, and the longest chain loads in
1,499 cycles. ``scan_en`` is also the test enable of the clock gates. ``test_mode`` passes the reset pins
straight to the flip-flops, so the tester holds ``rst_n`` and ``hresetn`` inactive during a shift. The scan ports
are timed in the shift mode with 16 ns (40% of the period) outside the macro. In functional operation
``scan_en`` and ``test_mode`` must be held at 0.

Delivered files
---------------

``make handoff`` copies the files below from the views and the GDS of the last build into ``build/handoff/``,
and writes ``MANIFEST.sha256`` there, which ``sha256sum -c MANIFEST.sha256`` checks. The target reuses the views
and the GDS that the build already holds, and runs a stage again only where the content of its inputs has
changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gds/barbtail.gds``
     - full layout of the macro with its memories
   * - ``lef/barbtail.lef``
     - abstract with the outline, the pins and the obstructions up to TopMetal1
   * - ``lib/barbtail_slow.lib``, ``barbtail_typ.lib``, ``barbtail_fast.lib``
     - timing views at the three corners
   * - ``verilog/barbtail.v``
     - gate-level netlist of the routed macro without fill, scan chains included
   * - ``spef/barbtail_slow.spef``, ``barbtail_typ.spef``, ``barbtail_fast.spef``
     - parasitics of the routed macro at the three corners
   * - ``sdc/barbtail_func.sdc``, ``barbtail_shift.sdc``
     - constraints of the functional and the shift mode, with the port budgets of the specification
   * - ``doc/``
     - the specification, the interface document and these notes, with their pin table and picture
   * - ``model/barbtail_model.py``
     - bit-exact reference model of one instance, which needs Python 3 and its standard library only

The abstract and the three Liberty views of the released database are also committed in ``views/`` by
``make commit-views``. The test row reads them from there, and every whole sign-off run of the macro compares
them with the views it rebuilds.
