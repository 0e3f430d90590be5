Barbtail-DPU integration
========================

A chip uses four ``barbtail`` instances abutted west to east without gaps, one for each 256-column strip of the
frame. The test row ``barbtail_row`` shows the arrangement, with ``u_strip0`` at the west end and ``u_strip3``
at the east end.

Abutment and pins
-----------------

Each west chain pin sits at the height and on the layer (Metal3) of its east twin, so the east pins of one
instance land on the west pins of the next and the links need no routing. The west inputs of ``u_strip0`` and the
east outputs of ``u_strip3`` are the ends of the row. The row holds ``west_bnd_valid`` and ``west_res_valid`` of
``u_strip0`` at 0, or drives them from a source of its own, and takes the east result chain of ``u_strip3`` to its
consumer. The east boundary link of ``u_strip3`` can be left with ``east_bnd_ready`` at 1.

The AHB-Lite slave, the clocks, the resets and the scan ports are on the north edge, and the depth stream on the
south edge. A channel of about 40 um around the four instances holds the cells of the row itself: port buffers and
the distribution of ``clk``, ``hclk``, the resets, ``scan_en`` and ``test_mode``.

Configuration per instance
--------------------------

Each instance has a register file and an AHB select of its own. Software writes the same intrinsics
(``KU_HSTEP``, ``KV0``, ``KV_HSTEP``), matrix, thresholds, depth registers and ``FRAME_ROWS`` into all
instances, and the following registers per instance:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Setting for strip ``s`` (0 to 3)
   * - ``CHAIN_ID``
     - ``s``, so that each packet on the result chain names its strip
   * - ``CTRL.PAIR_EN``
     - 0 on strip 0, which has no west neighbour. With it set, the instance would wait for a first-row record
       that does not come and stall after eight rows. 1 on strips 1 to 3 when cross-strip pairs are wanted.
   * - ``CTRL.POINT_STREAM_EN``
     - 1 on at most one instance of the row, because four streams would overload the last link
   * - ``KU0``
     - ``2^24 * (256 s - 3 - cx) / fx`` in signed Q7.24, the value at strip column 0 (frame column
       ``256 s - 3``), with ``cx`` and ``fx`` of the whole frame in pixels. With ``cx`` on a whole column it
       equals ``(256 s - 3 - cx) * 2 * KU_HSTEP``.

The configuration takes effect only after a write to ``COMMIT`` in each instance, and then at that instance's
next frame.

Depth stream
------------

Strip ``s`` receives frame columns ``256 s - 3`` to ``256 s + 258`` of each row, 262 pixels, so each halo pixel
reaches two instances. Halo pixels outside the frame are sent as 0. All instances must run all frames with the
same ``FRAME_ROWS``. With ``PAIR_EN`` set, an instance whose west neighbour does not run a frame stalls after
eight rows until the neighbour begins one. One camera readout may feed the four streams together, stalling all
four when any one is not ready, or the streams may be fed independently. While all instances run all frames,
the boundary link is free of deadlock either way.

Clocks and resets
-----------------

Each instance brings ``clk`` from its north pin to its port registers with an insertion delay between 2.0 and
2.7 ns at the slow corner, aiming at 2.35 ns. The chip does not need to balance the instances. The chain ports
of neighbours carry 0.35 ns of hold margin on each side, which covers up to 0.7 ns of difference between the
clock arrival at the port registers of two neighbours. The instances are identical, so their trees match, and
the difference is the skew between their ``clk`` pins plus on-chip variation. The chip must keep that
difference within 0.7 ns. ``hclk`` is asynchronous to ``clk``.

``rst_n`` of each instance may be asserted at any time and is synchronized inside. ``hresetn`` must be released
on an ``hclk`` edge, as AHB-Lite requires, because the slave uses it without a synchronizer. A reset of one
instance alone is allowed in mid-traffic. The instance then sends a restart header and a restart record, its
east neighbour stops pairing for the rest of a live frame, and the instance takes up the next frame at its
``depth_sof``.

Power
-----

The supply pins of the macro are its TopMetal1 vertical straps. The chip must provide VDD and VSS straps on
TopMetal2 across them, and the TopMetal1 to TopMetal2 vias. The macro uses Metal1 to Metal5 for signals and Metal5
and TopMetal1 for its grid, so TopMetal2 is free above it. The static drop limit of 2% per rail is shared between
the levels. The macro takes 1.5%, and the grid of the chip from its supply to the straps of the macro must stay
within 0.5% (6 mV of the nominal 1.20 V).

Scan
----

Each instance has eight scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``. The row gathers them into
``scan_in[31:0]`` and ``scan_out[31:0]``, eight bits per instance. Shift runs both clocks at 25 MHz with
``scan_en`` and ``test_mode`` at 1. In ``test_mode`` the reset pins reach the flip-flops without synchronizers.

Delivered views
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - full layout of the macro with the SRAMs
   * - LEF
     - abstract with the outline, pins and obstructions up to TopMetal1
   * - Liberty
     - timing models at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
   * - netlist
     - gate-level Verilog of the routed macro, scan chains included
   * - SPEF
     - parasitics extracted from the routed macro
   * - SDC
     - constraints of the functional and shift modes, with the port budgets of the specification

``make views`` writes them under ``build/barbtail/views/`` from the routed database. The SPEF comes from the
flow's extraction rules, which are nominal only, with the capacitance taken 12% higher for the slow view and 12%
lower for the fast view. Each Liberty model is written in a session that has loaded its own corner alone, from
constraints without a driving cell on the clock pins, so that no clock-to-output arc carries a driver's delay
or another corner's delays. The models leave out the functional constraints' 5% derates, because the model
writer ignores them. The setup and hold arcs of every input are therefore raised by the difference that the
derates make to that input's check inside the macro (0.07 to 0.36 ns at the slow corner, 0.03 to 0.14 ns at the
fast one). The clock-to-output arcs are left alone, because the chip derates them as cell arcs. The views cover
the functional mode, and ``scan_en`` and ``test_mode`` have no arcs.

The Liberty models are checked in the test row by ``make row-timing``, which compares the slack of each chain
path with flat timing of the routed netlists and their parasitics. The specification asks for agreement within
50 ps.
