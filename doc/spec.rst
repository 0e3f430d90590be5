Barbtail-DPU specification
==========================

Barbtail-DPU is a hard macro in IHP SG13G2 that turns one strip of a time-of-flight depth frame into
plane-classified points and a table of planar regions. A chip places four instances abutted in a row to cover a
1024 x 1024 sensor at 30 frames a second. Each instance owns 256 columns and also receives three halo columns on
either side, so a strip is 262 pixels wide. The core runs on ``clk`` at 117.5 MHz (8.51 ns). The register file
runs on ``hclk`` at 50 MHz, which is asynchronous to ``clk``.

Ports, registers, packet formats and the outcome of colliding requests are given in the interface document
(``interface.rst``). Notes for placing the macro on a chip are in ``integration.rst``.

Function and data flow
----------------------

Depths enter at the south edge in raster order and are summed into a modular integral image. For each owned
point the read scheduler picks a window from the depth of the point and reads the window corners. The normal
datapath forms four half-window sums, back-projects them through the camera intrinsics, takes two tangents and
their cross product, rotates the normal into the world frame with the pitch and roll matrix of the frame and
classifies it as horizontal, vertical or intermediate. The region grower joins each classified point to its
upper or left neighbour in one raster pass. At frame end the region statistics are resolved and sent east on
the result chain, which also forwards the traffic of the instances to the west. The boundary link carries one
record a row between neighbours, so that regions that cross a strip edge can be paired.

The plane classification, the row-parity banking of the integral image with one address FIFO per bank and the
single-pass region growing follow Jeon et al., A 0.6V, 8mW 3D Vision Processor for a Navigation Device for the
Visually Impaired, ISSCC 2016 (sections on surface normal calculation and plane classification, out-of-order
integral image access with Figure 4, and single-pass region growing with Figure 5). The paper also brings wide
operands to 16 bits by block floating point, which is used here for the tangents and the normal. Everything else
below is a decision of this design.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 60 22

   * - Unit
     - Function
     - Memories
   * - ``ahb_regs``
     - AHB-Lite slave and register file on ``hclk``
     -
   * - ``config_cdc``
     - committed configuration to the core, status back to the register file
     -
   * - ``integral_builder``
     - depth input, frame control, 21-bit integral rows and run counts
     - writes both integral banks
   * - ``integral_bank`` (two)
     - even and odd rows of the ten-row ring, builder before scheduler
     - ``sram_512x64`` each
   * - ``read_scheduler``
     - own depth, half-size, window validity, corner reads through one address FIFO per bank
     -
   * - ``normal_datapath``
     - box sums, back-projection, tangents, cross product, on ``NUM_MULTIPLIERS`` shared multipliers
     -
   * - ``plane_classifier``
     - rotation, thresholds and height, inside ``normal_datapath``
     -
   * - ``region_grower``
     - labels, merges, boundary records, frame-end resolution and label map
     - row buffer ``sram_256x32``, equivalence table ``sram_512x16``
   * - ``region_stats``
     - per-label statistics and the region table
     - two ``sram_512x64``
   * - ``chain_boundary``
     - boundary link, link states and pairing
     -
   * - ``chain_result``
     - result chain pass-through, point stream packing and local insertion
     -

Technology cells are reached only through the wrappers ``sram_512x64``, ``sram_256x32``, ``sram_512x16``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. The SRAM wrappers hold the BIST inputs inactive, tie ``A_DLY``
high and the bit mask to all ones, since all writes are full words.

Rounding and saturation
-----------------------

Every rescale in the design uses these operations, and the reference model uses them by the same names.

``rnd(x, s)``
    rounds ``x / 2^s`` to nearest with ties away from zero. ``rnd(x, 0) = x``. For ``s > 0`` it is
    ``(x + 2^(s-1)) >> s`` when ``x >= 0`` and ``-((-x + 2^(s-1)) >> s)`` when ``x < 0``.

``satN(x)``
    clamps ``x`` to the signed N-bit range ``[-2^(N-1), 2^(N-1) - 1]``.

``bfp(v, N)``
    is block floating point. It finds the smallest ``s >= 0`` for which ``rnd(v_i, s)`` lies in the signed
    N-bit range for all elements, and returns all ``rnd(v_i, s)``. One shift serves the whole vector.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - core, all units except the register file
   * - ``hclk``
     - 20 ns (50 MHz)
     - register file and the fabric side of the configuration crossing, asynchronous to ``clk``

The functional mode ``func`` has ``scan_en`` and ``test_mode`` at 0. The mode ``shift`` runs both clocks at
40 ns (25 MHz) with ``scan_en`` and ``test_mode`` at 1. Timing is closed at the slow corner (1.08 V, 125 C)
with 5% on-chip variation, and hold also at the fast corner (1.32 V, -40 C). Setup uncertainty is 3% of each
period (0.2553 ns on ``clk``, 0.6 ns on ``hclk``, 1.2 ns in ``shift``) and hold uncertainty is 50 ps.

Integral image
--------------

A pixel arrives as 16 bits in millimetres and is saturated on entry, ``d = min(depth_data, 32767)``. A depth
of 0 marks an invalid pixel. A frame holds ``FRAME_ROWS`` rows of 262 pixels (strip columns ``x = 0`` to 261),
and the owned columns are ``x = 3`` to 258 (owned index ``o = x - 3``).

The builder keeps ``I(x, y)``, the sum of ``d`` over ``x' <= x`` and ``y' <= y``, modulo 2^21, with
``I(-1, y) = I(x, -1) = 0``. A box sum formed from four corners modulo 2^21 is exact whenever the true sum is
below 2^21. That holds for any box of up to 7 x 7 pixels, because 49 x 32,767 = 1,605,583 is below 2,097,152.
The largest box that the design reads is a half-window of 21 pixels, at most 688,107.

Row ``y`` is stored in bank ``y & 1`` at ring slot ``s = (y >> 1) mod 5``, so each bank holds five rows and the
two banks hold ten. Three 21-bit entries fill 63 bits of a 64-bit word, so a row takes 88 words (262 columns
rounded up to 264) and five rows take 440 of the 512 words. Column ``x`` is at word ``s*88 + x div 3``, entry
``k = x mod 3`` at bits ``[21k+20 : 21k]``. Bit 63 and the entries for ``x = 262`` and 263 are 0.

For each three pixels the builder reads one word of row ``y-1`` from one bank and writes one word of row ``y``
into the other. It has priority over the scheduler at each bank. It starts row ``y`` only when all points of
rows up to ``y-6`` has finished its reads, and the scheduler reads for a point of row ``y`` only when rows up to
``y+3`` are complete. The widest window spans rows ``y-4`` to ``y+3``, so the ring holds those eight rows and
two rows for the builder.

Window validity uses a run count per pixel, the number of consecutive valid pixels ending at row ``y`` in
column ``x``, capped at 7::

    c(x, y) = 0                          if d(x, y) = 0
    c(x, y) = min(c(x, y-1) + 1, 7)      otherwise, with c(x, -1) = 0

The run counts of row ``y`` are stored in the same bank and slot as the row, 21 columns of 3 bits to a word, at
word ``440 + s*13 + x div 21``, bits ``[3k+2 : 3k]`` with ``k = x mod 21`` and bit 63 at 0. The 13 words a row
bring the use of each bank to 505 of 512 words. The builder reads and writes one run-count word per 21 pixels.

Windows
-------

A point exists at each owned column of each row, and points are processed in raster order. A point gets a
normal only if ``3 <= y <= FRAME_ROWS - 4``, its depth is not 0 and its window is valid. All other points are
class 0 (invalid). The three halo columns and the three-row margins keep all window corners inside the strip
or on its zero edge (``I(-1, y)`` and ``I(x, -1)``).

The scheduler first recovers the point's own depth from four corners,
``d = I(x, y) - I(x-1, y) - I(x, y-1) + I(x-1, y-1)`` modulo 2^21. The half-size ``r`` then follows from the two
depth registers::

    r = 3   if d < DEPTH_NEAR
    r = 2   if DEPTH_NEAR <= d < DEPTH_FAR
    r = 1   otherwise

The window is the square of ``(2r+1) x (2r+1)`` pixels centred on the point. It is valid only if
``c(x', y+r) >= 2r+1`` for each ``x'`` from ``x-r`` to ``x+r``, which means that all pixels in it are valid.
The cap of 7 in the run count covers the tallest window.

The corners lie on rows ``y-r-1``, ``y-1``, ``y`` and ``y+r`` and on columns ``x-r-1``, ``x-1``, ``x`` and
``x+r``. Rows ``y-r-1`` and ``y+r`` lie in opposite banks, as do rows ``y-1`` and ``y``, so each point reads
eight corners from each bank, and the own-depth corners are among them. The run counts of row ``y+r`` take one
or two more words from the bank of that row. Each bank has its own address FIFO, so two points can have reads in
flight and complete out of order, and they leave the read stage in order. A small cache of recently read words
per bank, tagged by the low bits of the row number and the word address, brings the reads to about two words per
bank a point, against about eight without reuse. The tag includes the row, so a word of a slot that the builder
has since overwritten cannot hit.

With ``B(x0, x1, y0, y1) = I(x1, y1) - I(x0, y1) - I(x1, y0) + I(x0, y0)``, taken modulo 2^21 as unsigned,
the four half-window sums are::

    L = B(x-r-1, x-1, y-r-1, y+r)      R = B(x, x+r, y-r-1, y+r)
    U = B(x-r-1, x+r, y-r-1, y-1)      D = B(x-r-1, x+r, y, y+r)

Each covers ``r(2r+1)`` pixels. They are not divided by their area, because the four areas are equal and a
common scale leaves the direction of the normal unchanged. One common shift brings them to 16 bits,
``s = smallest s >= 0 with rnd(max(L, R, U, D), s) <= 65535``, and ``L' = rnd(L, s)`` and likewise for ``R'``,
``U'`` and ``D'``. The shift is at most 4, since 688,107 / 16 rounds to 43,007.

Normal
------

The back-projection factors are stepped in half pixels ``h`` on 32-bit two's complement, wrapping::

    ku(h) = KU0 + h * KU_HSTEP          kv(h) = KV0 + h * KV_HSTEP
    q(k)  = sat17(rnd(k, 10))           (Q7.24 to Q2.14 in 17 bits)

    kuL = q(ku(2x - r - 1))   kuC = q(ku(2x))   kuR = q(ku(2x + r + 1))
    kvU = q(kv(2y - r - 1))   kvC = q(kv(2y))   kvD = q(kv(2y + r + 1))

The factors are formed by additions along the raster, so they take no multiplier. The tangents are exact
integers, and each is brought to 16 bits by its own block floating point shift::

    thx = R'*kuR - L'*kuL     thy = (R' - L')*kvC     thz = (R' - L') * 2^14
    tvx = (D' - U')*kuC       tvy = D'*kvD - U'*kvU   tvz = (D' - U') * 2^14
    t_h = bfp(th, 16)         t_v = bfp(tv, 16)

The normal is the cross product of the two 16-bit tangents, also brought to 16 bits::

    nx = thy*tvz - thz*tvy    ny = thz*tvx - thx*tvz    nz = thx*tvy - thy*tvx
    n  = bfp(n, 16)

A point whose normal is ``(0, 0, 0)`` is class 0.

Classification and height
-------------------------

The normal is rotated into the world frame by the matrix ``M`` (signed Q1.14, world = M x camera), with one
bit more of shift than the matrix scale::

    w_i = sat16(rnd(M_i0*nx + M_i1*ny + M_i2*nz, 15))      i = 0, 1, 2

The extra bit keeps the rotated vector in range. A rotation can turn the whole length of the normal into one
component, and that length reaches 1.73 times the 16-bit range when all three components are at full scale.
Halved, each component stays within 28,378 for any rotation matrix. The saturation only guards a matrix that
is not a rotation. ``w_1`` is the vertical.

The squared norm is rounded to 16 bits before it meets the thresholds::

    qx = w0^2   qy = w1^2   qz = w2^2   N = qx + qy + qz   N16 = rnd(N, 16)      (0 to 49,152)
    th_h = SIN2_H * N16                  th_v = COS2_V * N16

A point with ``N16 = 0`` is class 0. Otherwise it is horizontal (1) if ``N - qy <= th_h``, else vertical (2) if
``qy <= th_v``, else intermediate (3). The reset thresholds are sin^2 18 degrees and cos^2 72 degrees (6258 in
Q0.16), so a horizontal plane has its normal within 18 degrees of the vertical and a vertical plane within 18
degrees of the horizontal. A class-0 point reports ``w = (0, 0, 0)``.

The height of a point in units of 2 mm uses the world row of the matrix. It is computed for each point with
``d != 0``, class 0 included, but only labeled points use it::

    X = sat16(rnd(d*kuC, 15))   Y = sat16(rnd(d*kvC, 15))   Z = rnd(d, 1)
    height = sat16(rnd(M10*X + M11*Y + M12*Z, 14))

.. list-table:: Products per point
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Products
   * - tangents
     - 6
   * - position for the height (``d*kuC``, ``d*kvC``)
     - 2
   * - cross product
     - 6
   * - height row of the matrix
     - 3
   * - rotation
     - 9
   * - squares
     - 3
   * - thresholds
     - 2
   * - total
     - 31

All operands fit a 17 x 17 signed multiplier, so each product takes one pass. The pool has
``NUM_MULTIPLIERS`` multipliers (6 to 12, default 6), and the pipeline takes one point every
``ceil(31 / NUM_MULTIPLIERS)`` cycles. The parameter changes only the schedule and not the results.

.. list-table:: Rescaling summary
   :header-rows: 1
   :widths: 34 40 26

   * - Value
     - Rescale
     - Result
   * - half-window sums
     - common shift, ``rnd``, shift chosen to fit
     - 16-bit unsigned
   * - back-projection factors
     - ``sat17(rnd(k, 10))``
     - Q2.14 in 17 bits
   * - tangents
     - ``bfp(., 16)`` per tangent
     - 16-bit signed
   * - normal
     - ``bfp(., 16)``
     - 16-bit signed
   * - rotated normal
     - ``sat16(rnd(., 15))``
     - 16-bit signed
   * - squared norm
     - ``rnd(N, 16)``
     - 0 to 49,152
   * - position for the height
     - ``sat16(rnd(., 15))``, ``rnd(d, 1)``
     - 16-bit signed, 2 mm
   * - height
     - ``sat16(rnd(., 14))``
     - 16-bit signed, 2 mm
   * - boundary depth
     - ``min(rnd(d, 4), 2047)``
     - 11-bit, 16 mm

Region growing
--------------

Points of class 0 take no part. The other points are compared, in raster order over the owned columns, with
its upper neighbour (same column, row ``y-1``) and its left neighbour (column ``x-1``, none at ``o = 0``). A
neighbour qualifies if it is labeled, of the same class, and ``|d - d_nb| <= DEPTH_STEP``.

* If neither qualifies, the point takes the next unused label. Labels run 0, 1, 2 and up in order of allocation
  and restart with each frame.
* If one qualifies, or both qualify with the same root, the point joins it.
* If both qualify with different roots, the point takes the smaller root, which becomes the parent of the larger
  root.

The label of a point, used in its statistics, its boundary record and the label map, is the new label or the
current root of the joined neighbour (the smaller root on a merge). The parent of a label is always smaller
than the label, and the root of a set is its smallest label. The partition and the root labels therefore
do not depend on how the grower chases parents.

The row buffer (256 x 32) holds the labels, classes and depths of the previous row. The equivalence table
(512 x 16) holds the parent of each label. When all 512 labels are in use, a point that needs a new label gets
none. It counts as unlabeled for later neighbours and enters no statistics, ``DROPPED_POINTS`` increments and
``LABELS_EXHAUSTED`` is set.

Each labeled point updates the statistics of its label by a read-modify-write in two 512 x 64 banks at the
address of the label. The SRAM data are registered before the update stage, so the loop that closes in one cycle
is only the update and its bypass, which serves back-to-back updates of the same label.

.. list-table:: Statistics record
   :header-rows: 1
   :widths: 14 56 30

   * - Bank
     - Layout (most significant field first)
     - Note
   * - ``stats_a``
     - two zero bits, ``merged``, ``class[1:0]``, ``vmin[9:0]``, ``umax[7:0]``, ``umin[7:0]``,
       ``min_depth[14:0]``, ``count[17:0]``
     - count at [17:0]
   * - ``stats_b``
     - 18 zero bits, ``height_sum[35:0]``, ``vmax[9:0]``
     - vmax at [9:0]

At most 256 x 1,018 = 260,608 points of a frame carry a normal, so the count fits 18 bits and the sum of their
16-bit heights fits 34 of the 36 bits of ``height_sum``, which wraps. ``umin`` and ``umax`` are owned indices
and ``vmin`` and ``vmax`` are rows. The class of the region, which its record needs, is kept at [60:59] of
``stats_a``, and ``merged`` at [61] marks a label whose statistics have been added into its root at frame end.

At frame end, once the boundary link has finished the frame, the grower resolves each label to its root in one
ascending pass (the parent is always smaller, so its root is already known). The statistics of each non-root
label are added into its root: counts and height sums add, the minimum depth takes the minimum, and the box
takes the outer bounds. The label map is sent, then one region record per root in ascending order. The frame
end of 512 labels takes about 5,000 cycles (estimate), under 0.3% of a full frame.

Result chain
------------

The result chain carries 32-bit words on valid/ready from west to east. Bit 31 marks a header, which gives the
packet type, the sending strip (``CHAIN_ID``), the frame number, an index and the payload length of 1 to 16
words. Payload words carry 31 bits. The packet types are the region table, the cross-strip pairs, the label map
(raw label to root, needed to use the pairs), the restart header and the point stream.

A west word passes through three register stages (west port register, arbiter register, east port register),
so pass-through takes three cycles without contention and runs at one word a cycle. A local packet is built in
one of two packet buffers and inserted only once complete and only at a packet boundary of the west traffic.
When a west packet and a local packet both wait at a boundary, they alternate. Because a local packet is
complete before it claims the chain, a stalled insertion cannot hold the chain while the local logic waits on
it.

The receiving side tracks packets by their headers. A header where payload is due closes the open packet short,
and payload outside a packet is dropped. Inside one instance, the packets of frame N go out as its pair packets,
then its label map packets, then its region table packets, each in index order. The point stream packets of a
frame go in index order and are free against the other types.

The point stream sends the class and the rotated normal of all owned points, eight points to a packet. It
serves verification and bring-up. At most one instance of a row may enable it, because four streams would need
about 104% of the last link.

Boundary link
-------------

The boundary link carries 24-bit records east, one for each row of a frame in row order. The record is that of
the point at ``o = 255`` (``x = 258``). Row 0 is sent as a first-row record, the other rows as row records. An
unlabeled point gives class 0, label 0 and depth 0. The depth travels in 16 mm units,
``depth16 = min(rnd(d, 4), 2047)``.

The receiving instance keeps a FIFO of eight of its local first-column records (``o = 0``), tagged with their
rows, and pairs them by row with the records from the west. A pair is emitted (local label, west label, row)
when both records are labeled, of the same class, and ``16 * |dw16 - do16| <= DEPTH_STEP``. A west record is
handled under the ``PAIR_EN`` of the frame that the grower runs when the record is taken. With ``PAIR_EN`` at 0,
no local records are kept and west records are taken and dropped, except that a first-row record of the next
frame waits for that frame as below.

The link state follows the frame at the region grower. It is ``WAIT_FIRST`` at the grower's frame start and
returns to ``IDLE`` once the frame end has been handled. It is also ``IDLE`` after a core reset until the grower
begins a frame. A west record is taken (``west_bnd_ready`` 1) only when the link can use it in the next cycle.
A held record stays at the west neighbour, so a core reset of the receiving instance loses none.

.. list-table:: Link states
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - West record
     - ``WAIT_FIRST``
     - ``LIVE``
     - ``DEAD``
     - ``IDLE``
   * - first row of the running frame
     - taken once a local record waits, west row 0 (``PAIR_EN`` 0: dropped), state ``LIVE``
     - not possible
     - dropped
     - held
   * - first row of an earlier frame
     - dropped
     - dropped
     - dropped
     - dropped
   * - first row of a later frame
     - held (``west_bnd_ready`` 0)
     - held
     - held
     - held
   * - row
     - dropped
     - taken once a local record waits and paired with the oldest one (``PAIR_EN`` 0: dropped)
     - dropped
     - dropped
   * - restart
     - state ``DEAD``, ``LOST_LINKS`` + 1, local FIFO flushed (``PAIR_EN`` 0: ignored)
     - state ``DEAD``, ``LOST_LINKS`` + 1, local FIFO flushed (``PAIR_EN`` 0: ignored)
     - ignored
     - ignored

In ``IDLE`` the running frame is the next frame that the grower will begin. A restart record always adds its
count to the west index (Frame index), in every state.

While the state is ``WAIT_FIRST`` or ``LIVE`` and ``PAIR_EN`` is 1, a full local FIFO stalls the grower, and no
record is dropped. In ``DEAD`` and ``IDLE`` the local records are dropped. At the grower's frame end in ``LIVE``,
the frame end waits until all local records are paired. In ``WAIT_FIRST`` or ``DEAD``, the unpaired local records
are dropped at frame end. The last pair packet of the frame then leaves with the remainder.

**Deadlock.** The link couples two growers through two waits. The east grower waits for the west when its
FIFO is full. The west grower waits for the east when the east holds a west row record because it has no local
record of that row yet. The FIFO cannot be full and empty at once, so these two waits cannot form a cycle. The
only other path between the growers runs through the depth input.

* When the strips are fed independently, a stalled east grower holds back only its own input, and the west
  goes on to the row that the east waits for. This holds for any FIFO depth.
* When one camera readout feeds all four strips, a strip that stops taking pixels stops them all. A grower then
  runs at least four rows behind the input it has taken (a point of row ``y`` needs rows up to ``y+3``) and at
  most about ten (the ring), so two neighbours stay within about six rows of each other. The FIFO needs at least
  six records for this. With eight it also covers the row that a record spends in transit, so it does not fill
  under a shared readout and the east grower does not hold the readout back.

At a frame edge, a first-row record of the next frame waits until the east grower begins that frame. The east
leaves its current frame once its local records are paired, which needs only west records that come before the
first-row record on the link, so the frame edge adds no cycle either.

The argument assumes that both neighbours run all frames. A west neighbour that is reset discards the rest of
its frame, so the east must not wait for its records. A restart record that reaches the east in ``WAIT_FIRST``
or ``LIVE`` therefore ends pairing for the rest of that frame. The frames that the west has dropped begin in ``DEAD``, and the first-row record that the west sends
next waits for the frame of the same index.

Frame index
-----------

Every instance counts the ``depth_sof`` pixels that it takes, modulo 64. The count is cleared only while
``rst_n`` and ``hresetn`` are both low, so it survives a core reset alone and a fabric reset alone. Every
instance of a row takes the sof of every camera frame, whether one readout feeds all four or each is fed
independently, so this frame index names the same camera frame in all four instances. A frame takes the count
at its admission, and the first frame after a core reset therefore takes the count at the reset's release.

Two more counts survive a core reset alone. The sending side counts its own frames that it has reported to the
east neighbour: it adds one for each of its first-row records that the neighbour takes, and the count of each of
its restart records that the neighbour takes. The receiving side keeps the west index, the frame index of the
next first-row record from the west, which moves on by one for each west first-row record taken and by the count
of each west restart record taken. Both counts move at the ``bnd_valid`` and ``bnd_ready`` handshake, which the
two neighbours see on the same ``clk`` edge, so a core reset at either end leaves them in step. The first-row
record itself carries no index.

After a core reset an instance sends a restart record whose count is the number of frames that it had admitted
and that neither a first-row record nor an earlier restart record had reported to its east neighbour. Those
frames are lost with the reset, and a later restart record does not count them again. The receiving side adds
the count to its west index, which then holds the index of the first frame that the reset instance will run. A
restart record that a second core reset removes before the neighbour has taken it reports nothing, so its
frames stay in the count of the next one.

A west first-row record is compared with the running frame, that is, the frame that the grower runs or, in
``IDLE``, the next one it will begin. An earlier record belongs to a frame that this instance has dropped, or
has ended while the west was slower, and is taken and dropped in any state. A record of the running frame is
used in ``WAIT_FIRST`` and dropped in ``DEAD``, and a later record is held until the grower begins that frame.
At the grower's frame start the frame begins in ``DEAD`` if its index is earlier than the west index, and
``LOST_LINKS`` counts it with ``PAIR_EN`` at 1.

A core reset of one instance at any moment therefore costs the pairs of the frames that the reset instance had
admitted and not finished, at both neighbours, and the rest of the east neighbour's frame in which the restart
record arrives in ``WAIT_FIRST`` or ``LIVE``. Every later frame of both neighbours pairs with the same camera frame, with a shared
readout or independent feeds, and no row hangs. Pixels offered without ``depth_sof`` play no part.

Indices are compared modulo 64, which holds because neighbours are never more than a few frames apart. The
index is cleared by the two synchronized resets together, so both resets of one instance may be asserted
together only with those of every other instance of the row, as at power-up. An instance whose index has
been cleared while its neighbours run cannot tell which camera frame it admits next, and this specification
states no outcome for that input. A core reset that is asserted at the edge on which a fabric reset of the
same instance is released can clear the index as well, and counts as both resets together. A restart record
that reaches the east neighbour in ``LIVE`` counts a lost link even when the west had already sent every row
of that frame.

A restart record moves the west index by its count alone, in whatever state it arrives. The east neighbour may
have begun a frame that the west instance has not yet admitted, with independent feeds, or under a shared
readout when the other instances take that frame's sof while the west instance is in reset. A restart record
that arrives then, while the neighbour waits for the frame's first row, ends the frame (``DEAD``) with a count
that leaves that frame out. The west instance admits the frame after its reset; its first-row record of
it is counted as the record of the frame in ``DEAD`` and is taken and dropped, and the next frame pairs.

Restart rules
-------------

An instance leaving a core reset sends one restart record as its first boundary record, and one restart header
(length 0) as its first result chain word. The restart record carries the count of dropped frames (Frame index).
The header carries ``CHAIN_ID``, so it leaves as soon as the configuration copy has arrived, without waiting for
west traffic. It closes any packet that the reset cut in the east neighbour, and the instances downstream then
find the next packet boundary. The instance drops west payload words until the first west header. Until its
grower begins a frame, it drops west row records and west first-row records of frames earlier than its next
frame, and holds any other west first-row record.

An east neighbour that receives the restart record in ``WAIT_FIRST`` or ``LIVE`` of a frame with ``PAIR_EN`` at 1
stops pairing for the rest of that frame (``DEAD``) and counts the loss in ``LOST_LINKS``. In every state it adds
the record's count to the west index, and in any other case it does nothing else with the record. Every
instance sends one after power-up, with a count of 0.

Frame control
-------------

A ``depth_sof`` with ``depth_valid`` asks for a new frame. ``depth_ready`` stays 0 until the core holds a
configuration and the last point of the previous frame has left the classifier. Frames never overlap inside an
instance, because row 0 of the next frame would otherwise overwrite ring slot 0 while the previous frame still
reads it. At admission the committed configuration loads into the front shadow registers, the ring restarts at
slot 0 and the sof pixel is accepted. The frame number is 6 bits wide. The first frame after a core reset has
number 0, and each later admission adds one. ``FRAME_ROWS`` is clamped to 8 to 1024 at admission.

The drain costs the fill of the next frame. The builder needs four rows (1,048 pixels) before the first point
can read, which is under 0.1% of a 1024-row frame at 6 cycles a point.

The grower takes the first point of a frame only after the region table of the previous frame has been sent,
because the new frame would overwrite the statistics and the equivalence table that are still being read out. The
configuration used by the grower, the boundary link and the chain follows the frame into a back shadow, loaded
when the grower takes the first point of the frame, so the tail of one frame and the head of the next each use
their own set.

A ``depth_sof`` that arrives before the current frame has received all of its ``FRAME_ROWS`` x 262 pixels is
held with ``depth_ready`` at 0. The builder completes the current frame internally with pixels of depth 0,
``EARLY_SOFS`` increments, and the new frame is then admitted as usual. Pixels offered without ``depth_sof``
while no frame is open, after the last pixel of a frame or after a core reset, are accepted and discarded.

Throughput
----------

The throughput figure is the number of ``clk`` cycles between the acceptance of ``depth_sof`` of one frame and
of the next, divided by 262 x ``FRAME_ROWS``, over back-to-back frames with the depth stream always valid, all
downstream readies held at 1 and the point stream on. It is printed as ``FIGURE cycles_per_point`` and must not
exceed 8. A 1024-row strip (268,288 pixels) then takes 2,146,304 cycles, 18.3 ms of the 33.3 ms frame. The
design aims at 6 (13.7 ms), which leaves 25% for bank conflicts, chain back-pressure and the frame end.

.. list-table:: Budget at 6 cycles a point
   :header-rows: 1
   :widths: 24 46 30

   * - Resource
     - Use per point
     - Load
   * - multipliers
     - 31 products
     - 5.2 cycles at 6 multipliers (6 as a whole-cycle schedule), 3.9 at 8 (4), 2.6 at 12 (3)
   * - each integral bank
     - about 2 reads with reuse, plus 0.39 builder accesses a pixel (101 a row)
     - about 40% busy
   * - read stage
     - two points in flight
     - only the read stage is limited to two points, the rest is in order with one point a stage
   * - row buffer
     - 1 read and 1 write
     - 33% busy
   * - statistics banks
     - 1 read and 1 write each
     - 33% busy
   * - frame end
     - up to 512 labels and 2,176 region table words
     - under 0.3% of a frame
   * - result chain, east port of the last strip
     - four instances' tables, maps and pairs (at most 13,784 words) and one point stream (557,056 words)
     - 35% busy (27% at 8 cycles a point)

The figure counts 262 pixels for 256 points, so a datapath that takes 6 cycles a point gives 5.86 cycles a
pixel. The target must hold with 6 and with 12 multipliers.

Resets and clock-domain crossings
---------------------------------

``rst_n`` resets the core. It is asserted asynchronously and released through a two-stage ``reset_sync`` on
``clk``, so the core leaves reset two ``clk`` edges after the pin rises. ``hresetn`` resets the register file
and the fabric side of the configuration crossing directly, without a synchronizer, because AHB-Lite releases
it on an ``hclk`` edge and a master may start a transfer in the next cycle. Its release is timed as recovery
and removal against ``hclk``. A second ``reset_sync`` brings ``hresetn`` into the ``clk`` domain to clear the
core end of the configuration handshake. In ``test_mode`` both synchronizers pass the reset pins straight
through, so the tester controls the resets. Control registers reset asynchronously, and wide data registers may
have no reset as long as no control output is unknown after reset. No port accepts a transfer while the logic
behind it is in reset. The interface document gives what each port does during and after each reset.

Configuration is written into staged registers on ``hclk`` and takes effect only through ``COMMIT``, which
copies the staged set into a holding register and sends it to the core. The core keeps the last received set and
loads it into its shadow registers at the next frame admission, so a frame cannot see a half-written matrix or
the settings of another frame.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Scheme
   * - configuration set
     - ``hclk`` to ``clk``
     - holding register held stable, qualified by a toggle through ``sync_2ff``
   * - acknowledge
     - ``clk`` to ``hclk``
     - toggle through ``sync_2ff``
   * - fresh-copy request after a core reset
     - ``clk`` to ``hclk``
     - level through ``sync_2ff``, held until the copy arrives
   * - status counters and ``CORE_CONFIGURED``
     - ``clk`` to ``hclk``
     - snapshot held stable, qualified by a toggle, refreshed continuously
   * - fabric reset
     - ``hclk`` to ``clk``
     - ``reset_sync``, asynchronous assertion and synchronous release

No multi-bit signal crosses unless it is held stable and qualified by a synchronized toggle. The data paths of the
held crossings are bounded by a maximum delay, ignoring clock latency, shorter than the two destination cycles of
the synchronizer, and are not checked for hold.

Scan and clock gating
---------------------

All flip-flops are on scan chains. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``hclk``
flip-flops, so no chain crosses a clock. The chains are stitched in the flow after synthesis, and the RTL ties
``scan_out`` to 0. The SRAMs are not on the chains.

Register groups of 32 bits or more that load on a shared enable, idle most cycles, are clocked through
``clock_gate`` (``sg13g2_slgcp_1``), with the load condition as the enable and ``scan_en`` as the test enable.
The stage registers of the normal datapath, which advance once a point, are the main example.

Every other group of eight or more flip-flops that loads on one enable is gated in synthesis. Before the flip-flops
are mapped, each such group loses its enable multiplexer and takes a ``sg13g2_slgcp_1`` whose enable is the
group's own load condition, so the gated register loads in exactly the cycles in which it loaded before. Synthesis
ties the test enable of these gates low, and the scan stage of the flow moves every one of them to ``scan_en``
before the chains are stitched. Configuration copies, status counters, handshake registers and packet stores are
gated this way.

The SRAM clocks are not gated. A macro clocked with ``A_MEN`` low draws no internal energy in its Liberty view,
so a gate would add its own clock pin and delay on the memory branch for nothing. A macro output changes only
after an access, so the registers that capture read data (the integral banks' read words, the region statistics
record and the row buffer and equivalence table outputs) load only in the cycle after an access of their macro,
and are gated with the other groups.

A gate opens only for the cycles in which its flip-flops change, and nothing else waits on it, so a closed gate
delays no transfer, stall release, reset or configuration copy. The asynchronous resets reach the flip-flops
without a clock. In ``shift`` mode ``scan_en`` opens every gate. Between frames, with every port quiet, the
flip-flops that still see the clock are the synchronizers, the reset synchronizers, the handshake state and the
groups of fewer than eight flip-flops.

Floorplan
---------

The six SRAM macros take 0.695 mm2.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 14 24 20 20

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
     - Use
   * - 512 x 64
     - 4
     - 784.48 x 191.34
     - 0.600
     - integral banks, statistics banks
   * - 256 x 32
     - 1
     - 416.64 x 118.78
     - 0.049
     - row buffer
   * - 512 x 16
     - 1
     - 236.80 x 191.34
     - 0.045
     - equivalence table

The outline is fixed at RTL freeze from the measured cell area. The synthesized netlist has 1.049 mm2 of standard
cells at floorplan (57,347 logic cells, synthesis buffers removed), and with the 0.695 mm2 of macros a utilization
of 56% (standard cells and macros over the core area, at floorplan, before scan and the clock tree) gives a core of
3.115 mm2. At 1.3 tall to 1 wide this is a core of 1546.08 x 2014.74 um, on a die of 1561.44 x 2029.86 um with
its margins of 7.68 um and 7.56 um. The area is about twice the plan's estimate of 0.50 mm2 of cells. The
floorplan stage holds this core size for every later netlist, and the netlist of the second freeze fills it to
56.0% as well.

The four 512 x 64 macros stand upright (rotated by 90 degrees, 191 um wide and 784 um tall) flush with the west
and east core edges, with their pins facing the core centre. The integral banks take the lower half, even rows
on the west and odd rows on the east, and the statistics banks take the upper half. Two stacked macros are
1,569 um tall, so the core height leaves a channel of 446 um at mid-height on each side (at least 110 um is
needed). The chain pins, their port registers and their hold cells sit in this channel. The 60 chain pins of a
side need 76 um at three Metal3 tracks (1.26 um) a pin. Between the upright macros a central column of 1.16 mm
holds the logic.

The row buffer and the equivalence table sit unrotated, pins facing south, along the north edge in the central
column, one on each side of the north pin group. This leaves 430 um before keep-outs for the 108 north
pins, which need 104 um at two Metal2 tracks (0.96 um) a pin.

Data flows from south to north. The depth pins and the integral builder sit at the south centre, the read
scheduler and the normal datapath between the integral banks, the classifier above them, the region grower and
the statistics logic between the statistics banks, and the register file near the north pins. The chain logic
sits in the mid-height band with its port registers against the west and east edges.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Pins
     - Layer
   * - north
     - clocks, resets, scan and AHB-Lite (108 pins)
     - Metal2
   * - south
     - depth stream (19 pins)
     - Metal2
   * - west
     - ``west_bnd_*`` and ``west_res_*`` (60 pins)
     - Metal3
   * - east
     - ``east_bnd_*`` and ``east_res_*`` (60 pins), each at the height of its west twin
     - Metal3

Power grid
----------

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps. Its supply pins are the
TopMetal1 straps, which the chip joins from TopMetal2. The Metal4 supply pins of an upright SRAM run horizontally
and are joined from the straps above them. The unrotated SRAMs are joined by Metal5 straps across their Metal4
pins. The core rails join the TopMetal1 straps directly by via stacks, and the core Metal5 straps (2 um every
75.6 um) form a grid of their own that joins TopMetal1 only, because pdngen refuses horizontal straps in the grid
of the rails. Each core Metal5 strap lies midway between two rails (offset 20.79 um, five and a half rows), 0.58 um
clear of the Metal5 landings of both supplies' via stacks, and the grid stage fails on any Metal5 shape of one
supply closer than the spacing rule to one of the other and on any strap without its vias to TopMetal1. No supply
shape is changed after routing. The static drop is 0.07% on ``VDD`` in run ``closure``. The SRAM array supply pin
joins ``VDD``. Signals use Metal1 to Metal5 only, and not TopMetal1 or TopMetal2.

The static drop limit of 2% per rail is shared out between the levels, because their drops add. The macro takes
1.5% (18 mV of the nominal 1.20 V) and the row or chip above it 0.5% (6 mV).

Antenna diodes at the memories
------------------------------

The kit's antenna rules (layout rules, section Antenna Rules: Ant.b, cumulative metal area over gate area at most
200 without a diode) count a driver's or a diode's diffusion only from the metal layer that joins it to the gate,
and they count the wire and the gates inside an SRAM's layout. OpenROAD's ``check_antennas`` judges a memory pin
only from the memory's LEF and takes a driver as joined at every layer. A route into a memory input that meets its
driver only on a high layer, or a route from a memory output that meets the gates it drives only on the memory
pin's layer (Metal2), can therefore break the rule in the GDS while the flow's check passes.

Each memory input therefore has an ``sg13g2_antennanp`` beside its pin, and each cell input on a net that a memory
output drives has one beside the gate, tied inputs and the memory clocks included. The global route stage places
them after hold repair and before the nets are routed, and the ECO stage places them again for the memory pins and
gates that its buffers and repairs put on new nets (``flow/diodes.tcl``). A diode takes the free row slot nearest
to its pin and is fixed there, so that legalisation moves the logic under it rather than the diode. A memory
input's diode lies within 50 um of the row site nearest to the pin, and a gate's within 10 um of the gate's pin.
Rows end 20 um from a memory, so most memory diodes stand 20 to 30 um from their pins; where the keep-outs of a
statistics bank and of the row buffer or the equivalence table meet, the nearest row lies up to about 200 um from
the pins of that corner. The final stage fails when a memory input or a gate driven by a memory has no diode
beside it (``make check-diodes``).

Clock tree
----------

The ``clk`` tree must reach the port registers between 2.0 and 2.7 ns at the slow corner, aiming at 2.35 ns,
with at most 0.5 ns of skew over the flip-flops. The window is bounded on both sides because the chip does not
balance the four instances, and the chain ports carry half of the 0.7 ns window as hold margin on each side. A
fixed trunk runs from the ``clk`` pin at the north edge to the core centre and is sized so that the leaves land
at 2.35 ns whatever the tree builder adds below it.

The SRAM clock pins are fed from the trunk about 1 ns ahead of the flip-flop leaves. The offset gives 1 ns more to
the read paths, whose clock to output is 6.4 to 6.6 ns for a 512-word macro at the slow corner. It also covers the
SRAM input hold times, up to 1.38 ns at the slow corner and 0.64 ns at the fast one, which would otherwise need
delay cells on about 500 SRAM inputs. The offset is reported apart from the skew. The ``hclk`` tree serves only
the register file and the fabric side of the crossing.

.. figure:: images/barbtail_clock.png

   Clock nets of the routed macro of release 1.6 (run ``second_reset``), drawn by ``make clock-picture``

As built, the trunk is five ``sg13g2_buf_16`` from the north pin to the core centre, one every 350 um or less.
At the centre it splits into four branches, each behind a pair of inverters: the ungated flip-flops, the clock
gates of 200 flip-flops or more (whose trees below are the deepest), the other clock gates, and the memories. The tree builder buffers each branch and each gated net with clusters of at most eight
sinks, the fanout limit of the library. A leaf is a ``sg13g2_buf_4`` and the levels above it ``sg13g2_buf_8`` or
``sg13g2_buf_16``. The builder adds no dummy loads. A net that the builder leaves with more than eight sinks is
split into groups of eight behind a ``sg13g2_buf_8`` each in the same stage, and the balancing stage fails on any
clock net over the limit.

The builder balances each net on its own, so the ungated flip-flops arrive about 0.4 ns before those behind the
clock gates, whose own delay into the root buffer of their net adds to the depth of the tree below. Balancing
works from the top of the tree down. Every clock gate whose latest flip-flop arrives more than 0.1 ns before the
target gets delay cells ahead of it, then every subtree three, two and one level above the leaves, and last every
leaf buffer by the mean of its flip-flops. A delay high in the tree serves every leaf below it, so about 400 cells
do what about 2,700 leaf delay buffers did. Long delays take ``sg13g2_dlygate4sd3_1`` (0.6 to 0.7 ns at the slow
corner) and the remainder ``sg13g2_buf_2``; where a leaf buffer also feeds buffers below it, its own flip-flops
take the delay on their pins, and a delay ahead of several such pins ends in a ``sg13g2_buf_4``, since a
``buf_2`` there gave 189 ps of clock slew at the typical corner. The memory clocks get delay cells until they lead the flip-flop mean
by about 1 ns. The target and the margins come from the placement estimate with clock wires on Metal4, whose
difference from the extracted parasitics is recorded in the run record of the closure. After routing, the ECO
stage delays only leaves that lie more than 0.46 ns ahead of the latest one on the extracted parasitics.

Timing budgets
--------------

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 22 16 38

   * - Ports
     - Input and output delay (max, min)
     - Load
     - Reason
   * - ``west_*``, ``east_*``
     - 2.98 ns, -0.35 ns on ``clk``
     - 10 fF
     - 35% of the period each side, and half of the 0.7 ns tree window as hold margin each side
   * - ``depth_*``
     - 4.26 ns, 0 ns on ``clk``
     - 20 fF
     - from the camera interface across the die
   * - ``ahb_*``
     - 9.0 ns, 0 ns on ``hclk``
     - 20 fF
     - fabric
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 16 ns (40% of 40 ns)
     -
     - tester

The output budgets count from the mean clock arrival of the macro's registers, as the sign-off times them. A
chip that clocks the macro's ``clk`` pin times the same outputs from its own clock, with the macro's insertion
delay inside the path. The layout flow therefore also gives the chain outputs and ``depth_ready`` an output delay
from the clock edge itself: the budget above plus 0.8 ns, which covers a row's feed to its outer strips (0.5 ns),
a port buffer there (0.15 ns) and 0.15 ns of margin. The macro's clock-to-output then stays within 8.51 - 0.255 -
2.98 - 0.8 = 4.475 ns at the slow corner with the late derate, at the 10 fF load.

Input ports are timed as driven by ``sg13g2_buf_2``. Every port meets a register through a short path, because
the chain latency is fixed and pipelining cannot absorb the neighbour's path, and the depth stream crosses the die
before it arrives. Chain and depth outputs leave straight from a register through the port buffer. Inputs reach
their registers through the port buffer, the fanout buffers and the capture enable or the frame control, never
through arithmetic. The early start count of the integral builder therefore follows its event by one cycle. The
table gives the cells allowed on each path, buffers included, and the deepest path of the placed database of run
``closure``.

.. list-table:: Cells between a port and its register
   :header-rows: 1
   :widths: 30 34 12 12

   * - Ports
     - Register
     - Allowed
     - Placed
   * - ``west_*_valid``, ``west_*_data``
     - chain entry and boundary capture registers
     - 10
     - 8
   * - ``east_*_ready``
     - result chain payload and boundary link registers, by their enables
     - 16
     - 13
   * - ``east_*_valid``, ``east_*_data``, ``west_*_ready``
     - output registers of ``chain_boundary`` and ``chain_result``
     - 3
     - 3
   * - ``depth_valid``, ``depth_sof``, ``depth_data``
     - ``depth_ready``, frame state, pixel register
     - 10
     - 8
   * - ``depth_ready``
     - ``depth_ready`` register
     - 3
     - 3
   * - ``ahb_*`` inputs
     - address phase registers
     - 8
     - 6
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - register file, through the read multiplexer
     - 20
     - 18

Inside the macro, SRAM read data go straight into a register, with no logic between the SRAM output and the
capture flip-flop, because the 512-word read takes 6.4 to 6.6 ns of the cycle (5.1 to 5.3 ns for 256 words) plus
the 5% derate. The SRAM address, data and enables may carry logic, with about 5 ns available. Each cycle is held
to one 17 x 17 multiply or about 25 gate levels, and not a multiply and a wide add chain together.

Size
----

The plan's size was 32,000 placed cells, about half of them in the normal datapath. The count is taken at
synthesis, and ``NUM_MULTIPLIERS`` is set within 6 to 12 to come nearest to it. Nothing is padded or cut.

The first synthesis of the whole RTL at eight multipliers gave 76,663 cells after the synthesis buffers were
removed. Six multipliers come nearest to the plan, so six is the default. The run ``trial_placement`` (commit
b065e72) measures the design at six multipliers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells at synthesis (buffers and ties aside)
     - 57,347
   * - flip-flops
     - 11,312
   * - standard-cell area at floorplan, with a tie cell for each tied pin
     - 1.049 mm2
   * - core at 56% utilization, with the core height held at 1.68 mm
     - 1851.84 x 1682.10 um
   * - placed cells, after scan replacement and repair
     - 74,654
   * - utilization after placement
     - 63.2%

The planned size is therefore corrected to about 75,000 placed cells and 1.05 mm2 of standard cells. The normal
datapath is about a third of the logic at six multipliers (about 22,000 cells), the read scheduler with its word
stores about 11,000, and the configuration copies, packet buffers and other flip-flop arrays most of the rest.
With that area the core is 0.91 tall to 1 wide, against the plan's 1.32, and the outline is settled at RTL freeze.
