Barbtail-DPU interface
======================

The macro ``barbtail`` has a depth stream on ``clk`` at the south edge, a boundary link and a result chain on
``clk`` at the west and east edges, and an AHB-Lite slave on ``hclk`` at the north edge. The function behind the
ports is given in the specification (``spec.rst``), and ``rnd`` below is its rounding to nearest with ties away
from zero.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 8.51 ns
   * - ``hclk``
     - 1
     - in
     -
     - fabric clock, 20 ns, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - 8
     - in
     - ``clk``, bit 7 ``hclk``
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``, bit 7 ``hclk``
     - scan chain outputs
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``hclk``
     - byte address, bits [1:0] ignored
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - transfer type, NONSEQ or SEQ starts a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - ignored, every access is taken as a word
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - the bus is ready for the next address phase
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - read data, in the data phase
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - always 1, no wait states
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - always 0 (OKAY)
   * - ``depth_valid``
     - 1
     - in
     - ``clk``
     - a pixel is offered
   * - ``depth_ready``
     - 1
     - out
     - ``clk``
     - the pixel is taken
   * - ``depth_data``
     - 16
     - in
     - ``clk``
     - depth in mm, 0 for invalid, values above 32,767 taken as 32,767
   * - ``depth_sof``
     - 1
     - in
     - ``clk``
     - the pixel is the first of a frame
   * - ``west_bnd_valid``
     - 1
     - in
     - ``clk``
     - boundary record from the west neighbour
   * - ``west_bnd_data``
     - 24
     - in
     - ``clk``
     - boundary record
   * - ``west_bnd_ready``
     - 1
     - out
     - ``clk``
     - boundary record taken
   * - ``west_res_valid``
     - 1
     - in
     - ``clk``
     - result chain word from the west neighbour
   * - ``west_res_data``
     - 32
     - in
     - ``clk``
     - result chain word
   * - ``west_res_ready``
     - 1
     - out
     - ``clk``
     - result chain word taken
   * - ``east_bnd_valid``
     - 1
     - out
     - ``clk``
     - boundary record to the east neighbour
   * - ``east_bnd_data``
     - 24
     - out
     - ``clk``
     - boundary record
   * - ``east_bnd_ready``
     - 1
     - in
     - ``clk``
     - boundary record taken
   * - ``east_res_valid``
     - 1
     - out
     - ``clk``
     - result chain word to the east neighbour
   * - ``east_res_data``
     - 32
     - out
     - ``clk``
     - result chain word
   * - ``east_res_ready``
     - 1
     - in
     - ``clk``
     - result chain word taken

The parameter ``NUM_MULTIPLIERS`` (6 to 12, default 6) changes the timing of the ports and not their data.

Valid and ready
---------------

A transfer happens on a rising ``clk`` edge where valid and ready are both 1. A valid, once raised, holds its
data until the transfer. The macro obeys this on its outputs and requires it on its inputs. A source may raise
valid without waiting for ready, and no ready output depends combinationally on a valid input. Chain inputs go
straight into a port register and chain outputs leave straight from one. ``depth_sof`` is part of the pixel and
is read only with ``depth_valid``.

Depth stream
------------

A frame is ``FRAME_ROWS`` rows of 262 pixels in raster order, strip column 0 first, and its first pixel carries
``depth_sof``. When a sof pixel is admitted, when it waits and which pixels are discarded is set out under frame
control in the specification.

AHB-Lite slave
--------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 in an address phase. Write
data are taken and read data given in the following data phase, with no wait states. A read in the transfer
directly after a write to the same register returns the register as that write left it. All accesses are 32-bit
word accesses, whatever ``ahb_hsize`` says. Unmapped addresses read 0 and ignore writes. Writes to read-only
registers are ignored. Bits above a field read 0 and ignore writes.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xBA7B0001
     -
   * - 0x004
     - ``CTRL``
     - RW staged
     - 0
     - [0] ``POINT_STREAM_EN``, [1] ``PAIR_EN``
   * - 0x008
     - ``COMMIT``
     - W, R
     - 0
     - a write of any value commits the staged set, a read gives [0] ``COMMIT_PENDING``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] ``CORE_CONFIGURED``, [1] ``LABELS_EXHAUSTED``, [2] ``EARLY_SOF``, [3] ``LINK_LOST``
   * - 0x010
     - ``FRAME_ROWS``
     - RW staged
     - 0x400 (1024)
     - [10:0] rows a frame, used as ``min(max(value, 8), 1024)``
   * - 0x014
     - ``CHAIN_ID``
     - RW staged
     - 0
     - [1:0] strip number in packet headers
   * - 0x018
     - ``DEPTH_NEAR``
     - RW staged
     - 0x5DC (1500)
     - [14:0] mm, below it ``r = 3``
   * - 0x01C
     - ``DEPTH_FAR``
     - RW staged
     - 0xBB8 (3000)
     - [14:0] mm, from it on ``r = 1``
   * - 0x020
     - ``DEPTH_STEP``
     - RW staged
     - 0x32 (50)
     - [14:0] mm, largest depth difference between joined points
   * - 0x024
     - ``SIN2_H``
     - RW staged
     - 0x1872 (6258)
     - [15:0] unsigned Q0.16, sin^2 of the horizontal threshold angle (18 degrees at reset)
   * - 0x028
     - ``COS2_V``
     - RW staged
     - 0x1872 (6258)
     - [15:0] unsigned Q0.16, cos^2 of the vertical threshold angle (72 degrees at reset)
   * - 0x02C
     - ``KU0``
     - RW staged
     - 0xFFBCEDCA
     - signed Q7.24, ``(x - cx) / fx`` at strip column 0
   * - 0x030
     - ``KU_HSTEP``
     - RW staged
     - 0x4189 (16777)
     - signed Q7.24, ``1 / (2 fx)``, step per half column
   * - 0x034
     - ``KV0``
     - RW staged
     - 0xFEF9DC00
     - signed Q7.24, ``(y - cy) / fy`` at row 0
   * - 0x038
     - ``KV_HSTEP``
     - RW staged
     - 0x4189 (16777)
     - signed Q7.24, ``1 / (2 fy)``, step per half row
   * - 0x040 to 0x060
     - ``M00`` ``M01`` ``M02`` ``M10`` ``M11`` ``M12`` ``M20`` ``M21`` ``M22``
     - RW staged
     - 0x4000 on the diagonal, 0 elsewhere
     - [15:0] signed Q1.14, row-major at a stride of 4, world = M x camera
   * - 0x080
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames whose region table has been handed to the result chain (its last words may still wait at
       the east port)
   * - 0x084
     - ``LOST_LINKS``
     - RO
     - 0
     - [15:0] frames with ``PAIR_EN`` at 1 whose pairing a restart record ended or that began without a west
       frame (specification, Frame index and Restart rules)
   * - 0x088
     - ``DROPPED_POINTS``
     - RO
     - 0
     - [19:0] points that needed a label when none was free
   * - 0x08C
     - ``EARLY_SOFS``
     - RO
     - 0
     - [15:0] frames completed early by a ``depth_sof``

The reset values of ``KU0`` (-262 x 16,777) and ``KV0`` (-1024 x 16,777) put the optical centre at strip column
131 and row 512 with ``fx = fy = 500``. Staged registers read back the staged value, not the value the core uses.

The four counters belong to the core. They saturate, clear only on a core reset, and are mirrored into the
register file within 16 ``hclk`` cycles of a change. ``CORE_CONFIGURED`` mirrors whether the core holds a
configuration. ``LABELS_EXHAUSTED``, ``EARLY_SOF`` and ``LINK_LOST`` are set whenever the mirrored
``DROPPED_POINTS``, ``EARLY_SOFS`` and ``LOST_LINKS`` are not 0, and then stay set until a fabric reset, also
after a core reset has cleared the counters.

Commit
------

A write to ``COMMIT`` copies the staged set into the holding register and sends it to the core.
``COMMIT_PENDING`` reads 1 from that write until the core has acknowledged the set. The core takes a received
set as its committed set and loads it into its shadow registers at the next frame admission, so only the last
set received before a frame is admitted applies to that frame.

Packets
-------

Result chain words are 32 bits. A header has bit 31 at 1, and a payload word has bit 31 at 0 and 31
payload bits.

.. list-table:: Header
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - [31]
     - 1
   * - [30:28]
     - type: 0 region table, 1 cross-strip pairs, 2 label map, 3 restart, 4 point stream
   * - [27:26]
     - ``CHAIN_ID`` of the sender, from the set of the frame (restart: the set held in the core)
   * - [25:20]
     - frame number modulo 64 of the frame the data belong to (restart: 0)
   * - [19:5]
     - index: number of the first record, pair or label map word of the packet, or ``row * 32 + o div 8`` for
       the point stream (restart: 0)
   * - [4:0]
     - payload length, 1 to 16 words (restart: 0)

.. list-table:: Payload
   :header-rows: 1
   :widths: 16 84

   * - Type
     - Payload words
   * - point stream
     - Eight points of one row, 16 words, sent for all owned points of all rows while
       ``POINT_STREAM_EN`` is set for the frame. A point is ``P = {class[1:0], w0[15:0], w1[15:0],
       w2[15:0]}`` (50 bits). Its first word holds ``P[49:25]`` and its second ``P[24:0]``, both at [24:0],
       with [30:25] at 0. A class-0 point has ``w = (0, 0, 0)``.
   * - pairs
     - One word a pair, [8:0] local label, [17:9] west label, [27:18] row, [30:28] 0. A packet leaves when
       16 pairs are collected and at frame end with the remainder, and none if there is none.
   * - label map
     - Word ``k`` holds the roots of labels ``3k``, ``3k+1`` and ``3k+2`` at [8:0], [17:9] and [26:18],
       with [30:27] at 0. Labels beyond the number allocated read 0. There are ``ceil(labels / 3)`` words,
       up to 16 a packet, and no packet if no label was allocated.
   * - region table
     - One record a root label in ascending order, four words a record, four records a packet (the last
       packet may be shorter), no packet if the frame has no region. Word ``j`` holds ``R[31j+30 : 31j]`` of
       the 116-bit record below, and bits above ``R[115]`` are 0.

.. list-table:: Region record ``R``
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - ``label``
     - root label
   * - [10:9]
     - ``class``
     - 1 horizontal, 2 vertical, 3 intermediate
   * - [28:11]
     - ``count``
     - points in the region
   * - [43:29]
     - ``min_depth``
     - smallest depth in mm
   * - [51:44]
     - ``umin``
     - smallest owned index
   * - [59:52]
     - ``umax``
     - largest owned index
   * - [69:60]
     - ``vmin``
     - first row
   * - [79:70]
     - ``vmax``
     - last row
   * - [115:80]
     - ``height_sum``
     - signed sum of the heights in 2 mm units, wrapping

.. list-table:: Boundary record
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [23:22]
     - type: 1 row, 2 first row, 3 restart (0 is not used)
   * - [21:13]
     - label of the point at owned index 255
   * - [12:11]
     - class
   * - [10:0]
     - ``depth16 = min(rnd(d, 4), 2047)``, depth in 16 mm units

An unlabeled point gives class 0, label 0 and ``depth16`` 0. Row 0 has no normals, so every first-row record is
``800000``. A restart record carries in [5:0] the number of frames that the core reset dropped and that no
earlier first-row record or restart record had reported east (specification, Frame index), and its other bits
are 0. A record of type 0 is taken and dropped.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - AHB write to a staged register while a set is in transfer
     - Only the staged set changes. The set in transfer stays as it was committed.
   * - ``COMMIT`` while a set is in transfer
     - The commit is remembered and ``COMMIT_PENDING`` stays 1. When the transfer is acknowledged, the
       holding register is loaded from the staged set of that moment and sent. Several such commits give
       one transfer.
   * - statistics updates of one label in consecutive cycles
     - The bypass serves the later update with the result of the earlier one. The statistics equal those of
       the updates applied one by one in raster order.
   * - both points of the read stage reading one bank
     - The bank serves one read a cycle, the builder first and then the address FIFO in order. The points
       still leave in raster order with the same data, and only the timing changes.
   * - west packet and local packet waiting at one packet boundary
     - They alternate. A packet is not interrupted. The order between instances is free, and the order
       within the packets of one instance is kept.
   * - local first-column record against a full local FIFO
     - In ``WAIT_FIRST`` or ``LIVE`` with ``PAIR_EN`` set, the grower stalls and no record is dropped. West
       records are still taken and paired, which frees entries. In ``DEAD`` and ``IDLE`` the record is
       dropped.
   * - west row record while no local record waits, in ``LIVE``
     - ``west_bnd_ready`` holds 0 until the local record of that row arrives.
   * - first-row record before the grower begins the frame
     - ``west_bnd_ready`` holds 0 until the grower begins its next frame (state ``WAIT_FIRST``).

Resets of one domain
--------------------

``rst_n`` resets the core only and ``hresetn`` the register file only. ``rst_n`` reaches the core through a
two-stage synchronizer, so the core ports stay as in reset for two ``clk`` cycles after ``rst_n`` rises.

.. list-table:: Core reset (``rst_n``) alone
   :header-rows: 1
   :widths: 20 30 50

   * - Ports
     - During the reset
     - After the reset
   * - ``depth_*``
     - ``depth_ready`` 0
     - ``depth_ready`` 0 until the configuration copy arrives, then pixels are discarded until a
       ``depth_sof``, which is admitted as a new frame
   * - ``west_bnd_*``
     - ``west_bnd_ready`` 0
     - row records are dropped, and a first-row record waits until the grower begins its frame. A first-row
       record of a frame earlier than the next one is taken and dropped
   * - ``west_res_*``
     - ``west_res_ready`` 0
     - payload words are dropped until the first west header, which is forwarded with what follows
   * - ``east_bnd_*``
     - ``east_bnd_valid`` 0
     - the first record is a restart record, with the count of the frames that the reset dropped
   * - ``east_res_*``
     - ``east_res_valid`` 0
     - the first word is a restart header, sent once the configuration copy has arrived
   * - ``ahb_*``
     - normal, writes and ``COMMIT`` reach the register file
     - the core asks for a fresh copy and the register file sends the holding register, the last committed
       set or the reset values if none was committed
   * - status
     - the counters may show old or cleared values
     - from 16 ``hclk`` cycles after ``rst_n`` falls, the counters read 0 until they change again,
       ``CORE_CONFIGURED`` reads 1 again once the configuration copy has arrived, and the sticky bits keep
       their values

A set committed during the core reset reaches the core after the reset, possibly after one older set, and the
first frame uses whichever set has arrived at its admission. The frame number restarts at 0, and the frame
index of the boundary link is kept (specification, Frame index).

.. list-table:: Fabric reset (``hresetn``) alone
   :header-rows: 1
   :widths: 20 30 50

   * - Ports
     - During the reset
     - After the reset
   * - ``ahb_*``
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 0, the bus is ignored
     - staged registers at their reset values, a later copy sends the reset values until the next
       ``COMMIT``, ``COMMIT_PENDING`` 0, status mirror 0 until the next status update, sticky bits 0 until a
       mirrored counter is seen not 0
   * - depth and chain ports
     - unaffected
     - unaffected, and the core keeps its configuration and its frame index

Both ends of the configuration handshake restart from zero, and nothing is sent to the core until the next
``COMMIT``. A set in transfer when the fabric reset arrives may be lost, and the core then keeps the set it held.
``hresetn`` reaches the core end of the handshake through a two-stage synchronizer on ``clk``, so when
``hresetn`` rises on a falling ``hclk`` edge, ``STATUS`` reads 0 in every data phase that ends on one of the
next four rising ``hclk`` edges.

An access in the first cycle after a reset is handled like any other. An AHB transfer whose address phase is the
first ``hclk`` cycle after ``hresetn`` rises is taken. AHB transfers are unaffected by ``rst_n``. A pixel,
record or chain word offered in the first ``clk`` cycle after ``rst_n`` rises is held by its source until the
port is ready, and its outcome is then as in the table above.

Reset release order
-------------------

The instances of a row have core and fabric resets of their own, which may be released in any order. A
fabric reset acts within its instance alone. An instance that leaves its core reset sends one restart record
east, and its east neighbour treats the record by the link state it is in when the record arrives
(specification, Restart rules). The outcome of an order of releases is therefore set, for each pair of
neighbours, by the state of the east instance at that moment.

.. list-table:: Restart record of an instance at its east neighbour
   :header-rows: 1
   :widths: 34 66

   * - East neighbour when the record arrives
     - Outcome at the east neighbour
   * - in reset, or not yet begun a frame since its own reset
     - The record waits at the west port while the neighbour is in reset and is then taken. No link is lost,
       and the first frames of both pair.
   * - waiting for the first row of a frame that the west instance had not admitted before its reset (the
       west instance left reset after the neighbour had begun that frame, with a late release, independent
       feeds, or a shared readout whose sof the others took during the reset)
     - With ``PAIR_EN`` at 1, the frame has no pairs, ``LOST_LINKS`` counts one and ``LINK_LOST`` is set. The
       west instance's first-row record of that frame is taken and dropped, and its later frames pair with the
       neighbour's frames of the same index. With ``PAIR_EN`` at 0 the record only adds its count.
   * - between two frames (a core reset of the west instance after the neighbour has ended the frame that
       both ran)
     - No link is lost in the frames that both ran. A frame that the reset dropped begins with no pairs at
       the neighbour, and ``LOST_LINKS`` counts it with ``PAIR_EN`` at 1. The west instance's first frame after
       the reset pairs with the neighbour's frame of the same index.
   * - pairing a frame that the west instance had begun (a core reset of the west instance in mid-frame)
     - With ``PAIR_EN`` at 1, the rest of the frame has no pairs and ``LOST_LINKS`` counts one. Frames that
       the reset dropped before their first-row records had left begin with no pairs. The west instance
       takes up the next frame at its ``depth_sof``, and its frames pair with the neighbour's frames of the
       same index.

The frame index keeps neighbours on the same camera frame in every row of the table, with a shared readout or
independent feeds (specification, Frame index): after the frames that lose their pairs, every frame pairs with
the same camera frame, and no row hangs. The east instance of the row has no east neighbour, and its restart
records leave at ``east_bnd``.

Core resets of a row that are all released before any instance is given its first ``depth_sof`` lose no pairs:
any order and any spread of the releases within that window give the outcome of the first row of the table. A
later release costs at most the pairs of the neighbour's frame, as in the second row. The frame index of an
instance is cleared only while ``rst_n`` and ``hresetn`` are both low, so both must be asserted together at
power-up, in every instance of the row. Both resets of one instance may be asserted together only with those of
every other instance, as at power-up; the interface states no outcome for both resets of one instance while
the others run.
