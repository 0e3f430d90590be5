Barbtail-DPU design review
==========================

The plan was worked through concrete cases before design work began, and the refined plan was worked through
again before the reference model and the RTL. Each row is a case that failed, with the change made and the run
that covers it. R1 to R12 come from the first review, S1 to S6 from the second, and D1 from the design work since.
The clock gating plan of release 1.1 and the findings on release 1.0 follow in tables of their own. Macro bench runs are named
``macro +test=...`` and row bench runs ``row +test=...``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back frames. Row 0 of the next frame goes to ring slot 0 while rows 1020 and 1021 of the previous
       frame are still read there. With ``FRAME_ROWS`` = 8, the next row 0 overwrites row 0 while row 4
       still reads it.
     - high
     - Frames never overlap. A ``depth_sof`` waits until the previous frame's last point has left the
       classifier, and the ring restarts at slot 0.
     - ``macro +test=stalls`` (no idle cycle between frames), passes
   * - R2
     - The shadow registers loaded at the input ``depth_sof`` while about 770 points of the previous frame were
       in flight, so the tail of each frame used the next frame's matrix. A matrix written in five or more
       AHB writes could also be split by a frame start.
     - high
     - Staged registers and ``COMMIT``. The committed set loads at frame admission after the drain of R1.
     - ``macro +test=config``, passes
   * - R3
     - Neighbouring strips drift (6.3 against 6.0 cycles a point puts the east 51 rows ahead by row 1020).
       The east FIFO dropped its oldest record, so all later pairs were lost, or joined rows two apart when
       pairing went by position.
     - high
     - Pairing by row number counted from the first-row record. A full FIFO of 8 (at least 6 needed) stalls
       the east grower while the link is live. A restart record ends pairing. The deadlock argument is in the
       specification.
     - ``row +test=workload`` and ``row +test=coupled``, passes
   * - R4
     - A core reset of one instance in mid-packet left the instances downstream counting lengths through
       payload, so they did not find a packet boundary again. An upstream reset during insertion could stall
       the whole row.
     - high
     - Bit 31 marks a header, and a header where payload is due closes the packet short. An instance leaving
       reset drops west payload up to the next header and sends a restart header.
     - ``row +test=reset``, passes
   * - R5
     - ``hresetn`` went through a two-flop synchronizer, but AHB-Lite may start a transfer in the cycle after
       release. The slave ignored it and still answered OKAY.
     - high
     - The AHB slave takes ``hresetn`` directly, timed as recovery and removal.
     - ``macro +test=fabric_reset``, passes
   * - R6
     - After a reset of one domain alone, whether the core reloaded its configuration depended on whether the
       number of earlier transfers was odd or even. A ``depth_sof`` in the first cycle after a core reset ran a
       whole frame on reset values.
     - medium
     - After a core reset the core asks for a fresh copy, and ``depth_ready`` stays 0 until it arrives. After a
       fabric reset both ends of the handshake restart from zero and the core keeps its set. The holding
       register stays unchanged until the core acknowledges it.
     - ``macro +test=core_reset`` (after an odd and an even number of commits) and
       ``macro +test=fabric_reset``, passes
   * - R7
     - The point stream in all four instances needs 97.7% of the last link before headers and tables, so the
       row cannot reach 8 cycles a point.
     - high
     - At most one instance of a row enables the point stream. The chain is part of the throughput budget
       (27% busy at 8 cycles a point).
     - ``row +test=stream``, passes
   * - R8
     - Half-window sums of up to 688,107 do not fit 17-bit operands, so six products take two passes. That is
       37 to 41 products, 6.2 to 6.8 cycles a point with 6 multipliers.
     - medium
     - One common shift brings the four sums to 16 bits before back-projection. The squared norm and the
       position for the height are rounded to 16 bits before further products. 31 single-pass products remain.
     - ``macro +test=depths`` (depth 32,767 with ``r`` = 3) passes. The workload at 6 multipliers, now the
       default, gives 5.99 cycles a point (``checks/throughput.sh``).
   * - R9
     - The mid-height chain channel is the core height less 1,569 um of stacked SRAMs. It shrinks to 40 um if
       the cell area comes in 16% under the estimate.
     - medium
     - The core height is held at 1.68 mm, which leaves 111 um, and the width follows the utilization.
     - CI floorplan check of the channel height and the matched pins passes (113 um a side) and refuses a
       damaged copy with one chain pin moved
   * - R10
     - Rounding 32,764 mm or more to 8 mm units gives 4,096, which wraps to 0 in a 12-bit field.
     - medium
     - Rescaled fields saturate. The boundary depth is 11 bits in 16 mm units and saturates at 2,047.
     - ``macro +test=depths`` (saturated depths on the first and last owned columns), passes
   * - R11
     - SRAM input hold is up to 1.4 ns at the slow corner. With the SRAM clocks arriving with the flip-flops'
       clocks, about 500 SRAM inputs would need delay cells.
     - medium
     - The SRAM clock pins are fed about 1 ns ahead of the flip-flop leaves by design, and the bit masks are
       tied.
     - checks/clock_tree.tcl on the routed macro (run ``first_signoff``): the memory clocks arrive 1.13 ns
       ahead of the flip-flop mean at the slow corner, 0.72 ns at the typical and 0.50 ns at the fast one, and
       the whole sign-off run finds no hold miss at a memory input at either corner
   * - R12
     - With only two points between the address FIFOs and retirement, the rate is two points per point
       latency (13 to 15 cycles), 6.3 to 7.3 cycles a point whatever the multiplier count.
     - high
     - Only the read stage is limited to two points. From the box sums on, the pipeline is in order and holds
       a point in every stage.
     - ``macro +test=workload`` and ``checks/throughput.sh``: 5.99, 4.18 and 3.94 cycles a point at 6, 8 and
       12 multipliers
   * - S1
     - A depth-0 pixel inside a window counts as 0 mm in its half-window sum. On a wall at 3,000 mm
       (``r`` = 1, three pixels a half-window) one such pixel lowers a sum by a third and tilts the normal of
       each of up to eight neighbouring points by nearly 90 degrees.
     - high
     - Run counts of valid pixels are stored with the integral rows, and a point is class 0 unless all pixels
       of its window are valid.
     - ``macro +test=invalid_window``, passes
   * - S2
     - A rotation can lengthen a component past 16 bits. The normal (0, 32767, 32767) under a pitch of 30
       degrees has a component of 44,760, which saturated at 32,767 and moved the normal from 15 to 20 degrees
       off the vertical. A floor point was classified intermediate against the 18 degree threshold.
     - high
     - The rotation rounds with one more bit of shift (``rnd(., 15)``), so the rotated normal cannot saturate.
     - ``macro +test=rotate``, passes
   * - S3
     - A frame cut short by a new ``depth_sof`` never delivers its last point, so the drain of R1 waits
       forever and the depth port hangs. A core reset in mid-frame left the same question open.
     - high
     - The builder completes the cut frame with depth-0 pixels and counts it in ``EARLY_SOFS``, then admits
       the new frame. After a core reset the port accepts and discards pixels until a ``depth_sof``.
     - ``macro +test=early_sof`` and ``macro +test=core_reset``, passes
   * - S4
     - ``u_strip0`` is reset while its region table passes ``u_strip1``. The restart header waited for the
       next west header, and the west end of the row carries no traffic, so ``u_strip1`` kept the cut packet
       open, could insert none of its own packets, stopped taking boundary records once its pair buffer was
       full, and so stalled ``u_strip0``.
     - high
     - The restart header leaves as soon as the configuration copy has arrived, without waiting for west
       traffic, and closes the cut packet downstream. West payload words are dropped until the first west
       header.
     - ``macro +test=core_reset`` (restart header), ``row +test=reset``, passes
   * - S5
     - A frame ends with 400 labels while the result receiver holds ``east_res_ready`` low for 1 ms. The next
       frame is admitted once the last point has left the classifier, and its first classified point
       allocates label 0 and overwrites statistics and an equivalence entry that have not been sent.
     - high
     - The grower takes the first point of a frame only after the previous frame's label map and region table
       have been read out of the memories.
     - ``macro +test=stalls`` (back-to-back frames under back-pressure), passes
   * - S6
     - Strips fed independently: ``u_strip1`` starts a frame ten rows before ``u_strip2``, which is still
       between frames. The first-row record was dropped as arriving outside a frame, so no later record of
       that frame could be numbered and every pair across that edge was lost, without being counted.
     - high
     - A first-row record is accepted only in ``WAIT_FIRST``. Otherwise ``west_bnd_ready`` holds 0 until the
       east grower begins its next frame. Records are dropped only in a frame that has lost its link.
     - ``macro +test=chain``, passes
   * - D1
     - Found while the link states were specified: a west instance reset before its neighbour has taken its
       first-row record leaves the east in ``WAIT_FIRST``, because the reset instance discards the rest of
       that frame. The east stalls after nine rows, and under a shared readout the record it waits for
       cannot come.
     - high
     - A restart record that reaches a frame with ``PAIR_EN`` set in ``WAIT_FIRST`` or ``LIVE`` ends pairing
       for that frame and counts the loss. One that arrives between frames ends nothing. In every state the
       record's count alone moves the west index, and the count holds only frames that no earlier record
       reported (specification, Frame index).
     - ``macro +test=chain`` (a restart held until frame 1 has begun), passes

Clock gating of release 1.1
---------------------------

The gating plan (the specification's sections on scan and clock gating and on the clock tree) was worked through
the cases below before the layout, from the plan alone. No case showed a functional fault, since every gate takes
its register's own load condition as the enable and the latch of ``sg13g2_slgcp_1`` carries it for half a cycle
only. The review found four gaps, G6 to G9, which the runs named close.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Case
     - Finding
     - Covered by
   * - G1
     - A gate closed while a transfer arrives on a chain or depth port, and a stall release at a gated port
       register.
     - No fault. The register loads at the edge of the transfer, as it did behind its multiplexer. The enable
       now ends at a gate that sees the clock 0.4 to 0.85 ns before its flip-flops.
     - ``macro +test=stalls`` and ``+test=chain`` at gate level (``gatesim``, 22 of 22 in ``closure_1_1`` and in
       ``release_1_1``), setup in ``func`` at the slow corner in the same runs, pass
   * - G2
     - A core or fabric reset asserted and released with the gates closed.
     - No fault. The resets are asynchronous and reach the flip-flops without a clock. The ``hresetn`` removal
       check is tighter by the gate delay.
     - ``macro +test=core_reset`` and ``+test=fabric_reset`` at gate level, recovery and removal in the whole
       sign-off runs of ``closure_1_1`` and ``release_1_1``, pass
   * - G3
     - A configuration copy arriving while the gate of the copy registers is closed.
     - No fault. The load condition is formed in ``clk`` after the synchronizer, so the copy loads at the same
       edge. The held data path keeps its maximum delay, which ignores clock latency.
     - ``macro +test=config`` at gate level, ``crossings`` (7 of 7) in the sign-off runs of ``closure_1_1``
       and ``release_1_1``, pass
   * - G4
     - A frame start after a long idle with every gate of the frame logic closed.
     - No fault. The latch is transparent in every low phase, so a gate opens in the first cycle whose enable is
       high and no cycle is added.
     - throughput at 6, 8 and 12 multipliers (``make throughput``: 5.99, 4.18, 3.94), ``macro +test=workload``
       at gate level, pass
   * - G5
     - Records passing west to east while the local units are idle.
     - No fault. The pass-through stages load on the chain handshakes alone.
     - ``row +test=workload`` at gate level in the row's sign-off run on the views of 1.1 (``gatesim``, 18 of 18 in
       ``release_1_1``), pass
   * - G6
     - Insertion and skew with gates in front of small register groups, and a gate in front of each SRAM.
     - The SRAM gates cut the memory lead by their own delay, while the SRAM Liberty draws no energy for an edge
       with ``A_MEN`` low. The SRAM gates were taken out before the layout.
     - ``make clock-check`` on ``release_1_1``, passes at three corners (slow: port registers 2.339 to
       2.553 ns, skew 0.462 ns, memory lead 1.177 ns)
   * - G7
     - Scan with the synthesized gates, whose test enable synthesis ties low.
     - The plan did not say how their test enables reach ``scan_en``. The scan stage moves every one of them
       and fails on any gate whose test enable is not on ``scan_en``.
     - ``make scan-shift`` on the routed netlists of ``closure_1_1`` and ``release_1_1`` (8 chains), the scan
       stage's own check, pass
   * - G8
     - The synthesized gates do not exist in the RTL, so the locked bench on RTL cannot show a wrong enable,
       such as a synchronous clear that a gate on the enable alone would skip.
     - Gap in the plan's verification.
     - the bench on the final netlist (``gatesim``, 22 of 22) and the comparisons of netlist and RTL (``equiv``
       6 of 6, ``rtl`` 7 of 7) in the sign-off runs of ``closure_1_1`` and ``release_1_1``, pass
   * - G9
     - The idle figure of 1.0 was not measured, and the plan's idle list named flip-flops only, leaving out the
       tree above the gates, the gates themselves and delay cells ahead of them.
     - Gap in the plan. The idle power is measured on both releases by one script.
     - ``make idle-power``: 48.041 mW on 1.0, 11.415 mW on ``closure_1_1`` and 11.444 mW on ``release_1_1``
       (``runs/power_1_1.rst``)

Findings on release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Finding
     - Change
     - Covered by
   * - F1
     - The patch stage cut the core Metal5 straps after routing, because the grid stage placed them over the
       other supply's via landings at 387 crossings.
     - The straps lie midway between two rails, and the grid stage fails on any Metal5 shape of one supply too
       close to the other's or on a strap without its vias. The patch stage edits no supply shape.
     - ``runs/grid_between_rails.rst``, the grid stage's check (seen to fail at the old offset), LVS 12 of 12 and
       the patch stage with no patch in ``closure_1_1`` and ``release_1_1``
   * - F2
     - The ECO split 14 gated clock nets that the tree stages had left with more than eight sinks.
     - The tree stage splits such nets, and the balancing stage and the ECO fail on any clock net over the limit.
     - the balancing stage's check (seen to fail on seven nets of a tree built without the split); in
       ``closure_1_1`` the ECO found no clock net over the limit, one net with four antenna diodes beside five loads
   * - F3
     - The worst setup path ran through about 40 logic levels from ``own_read`` to ``pair_count``.
     - The chain boundary keeps a registered copy of the head record with its depth bounds, and ``pair_count``
       trails by one pair, so the unit's deepest endpoint has 26 levels.
     - ``flow/logic_depth.tcl`` and ``runs/power_1_1.rst``
   * - F4
     - The one-command run of 1.0 was not at the release commit.
     - Release 1.1 is signed off by one ``make signoff`` at its own release commit.
     - ``runs/release_1_1.rst``: at ``35216db`` the macro passed and the row failed on its stale record alone
       beside its 'tool:' item; the record was renewed at ``88ff2d7``
   * - F5
     - The README's picture drew the clock nets over the whole core.
     - The README shows the floorplan with the pin groups, and the clock picture moved to the specification.
     - ``make picture``, ``make clock-picture``
   * - F6
     - The abstract carried no antenna data.
     - The abstract gives the gate area behind each input, the driver's diffusion at each output and the inside
       metal by layer, and the integration notes ask for repair with that data.
     - ``flow/views_antenna.tcl``, seen to fail on a port net that reaches no cell; ``make antenna-share``, which
       computes the integration notes' figures from the committed abstract and refuses one without a gate area;
       ``make antenna-strict`` on the row's GDS of ``release_1_1`` (no abutted link over the ratio, ten gate
       inputs over it listed in the README), with a small case that the kit's deck passes and it refuses
   * - F7
     - The equivalence row claimed proofs where nine compare points rest on random simulation.
     - The README and the verification notes say which points rest on simulation.
     - the whole sign-off run's ``equiv`` item

Defects of release 1.1
----------------------

Simulation of release 1.1 at the ports of both levels with legal input, and a replay of the configuration
crossing with one reset clear held back, showed the defects below. Each has a test that fails on the RTL of
release 1.1 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Case
     - Change
     - Covered by
   * - L1
     - The west port register took any offered record as soon as it was empty, so a first-row record of the next
       frame, or a row record ahead of its local record, was taken before the link could use it, and a core reset
       of the receiving instance lost it. The grower then stalled for good.
     - A record is taken only when the link can use it in the next cycle, judged from the offered record's type
       and the next link state.
     - ``macro +test=link`` (first and every part)
   * - L2
     - A frame with ``PAIR_EN`` at 0 stayed in ``WAIT_FIRST`` after dropping its first-row record, so it dropped
       the next frame's first-row record too, and that frame stalled after nine rows.
     - The dropped first-row record moves the link to ``LIVE``, so the next one waits for its frame.
     - ``macro +test=link`` (second part)
   * - L3
     - With ``PAIR_EN`` at 0, a restart between frames made the next frame ``DEAD``, which held the west's
       first-row record for the whole frame and hung a row under a shared readout.
     - A restart between frames is ignored, and with ``PAIR_EN`` at 0 a restart is ignored and not counted.
     - ``macro +test=link`` (third part), ``row +test=rejoin +strip=2 +feed=shared``
   * - L4
     - After a core reset of one strip between frames, its neighbour's next frame was ``DEAD`` and held the reset
       strip's first-row record, which shifted pairing by a frame or hung the row.
     - As L3. A reset that cuts a frame in progress is handled by the frame index (L7 and L8).
     - ``row +test=rejoin`` with strips 0, 1 and 2, shared readout and independent feeds
   * - L5
     - A fabric reset alone could load the reset configuration into the core, when the skewed clears of
       ``u_send_sync`` and ``ack_toggle`` made them differ at one edge, or when ``holding`` cleared in the cycle
       of a capture.
     - The core takes the held word only after the toggles have differed on two edges in a row, and ``holding``
       has no reset and loads only as a transfer starts.
     - ``make config-reset`` (222 trials, 18 failed on release 1.1)
   * - L6
     - ``make signoff`` and ``make release`` exited 0 after SIGNOFF FAIL.
     - Both exit 1 on a failing verdict or a missing report after the own checks have run.
     - seen on reports written by hand: PASS and OPEN gave exit 2 for ``make release``, a missing report exit 2

Defects of release 1.2
----------------------

Simulation of release 1.2 at the ports of the row with legal input, and the own clock check on its layout, showed
the defects below. Each has a test or check that fails on release 1.2 and passes on the mended design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Case
     - Change
     - Covered by
   * - L7
     - A core reset of strip 1 or 2 in the first rows of a frame left the west neighbour's first-row record of
       that frame waiting at the reset strip, which had dropped the frame. The shared readout stopped.
     - Each west first-row record is compared with the frame index of the running frame, which survives a
       core reset alone. The reset instance takes and drops the records of the frames that it dropped.
     - ``make row-cut``, strips 1 and 2, ``PAIR_EN`` at 1 and at 0
   * - L8
     - A core reset of strip 0 just after it took a frame's sof left strip 1 pairing that frame with strip 0's
       next one, so strip 1's local FIFO filled and the shared readout stopped.
     - The restart record counts the frames that the reset dropped before their first-row records had left,
       and the neighbour begins those frames in ``DEAD``.
     - ``make row-cut``, strip 0, and the neighbours of strips 1 and 2
   * - L9
     - The ECO delayed whole leaves by their mean arrival, so single flip-flops stayed up to 0.515 ns ahead of the
       latest at the slow corner.
     - The ECO puts a buffer ahead of the clock pins of every flip-flop more than 0.44 ns ahead of the latest.
     - ``make clock-check`` at the slow corner

Defects of release 1.3
----------------------

Simulation of release 1.3 at the ports of the row with legal input showed the defects below. The first three
have runs that fail on release 1.3 and pass on the design with the frame index.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Case
     - Change
     - Covered by
   * - L10
     - Pixels without ``depth_sof`` after power-up or after a core reset between frames made the link take a
       frame as cut that no instance had lost, and a shared readout stopped.
     - Discarded pixels play no part. The link compares frame indices (L7, L8).
     - ``make row-align``, test ``stray``, power-up and strips 0, 1 and 2
   * - L11
     - With independent feeds, an east neighbour that had admitted the frame after the one that the reset cut
       began that frame in ``DEAD`` and then paired one frame apart.
     - The restart record counts the frames that the reset dropped, and those begin in ``DEAD``.
     - ``make row-align``, test ``east_ahead``, strips 0, 1 and 2
   * - L12
     - With independent feeds, a reset instance that had admitted the next frame before its east neighbour
       paired one frame apart from it, and the row stopped on a frame that it never ran.
     - As L11.
     - ``make row-align``, test ``west_ahead``, strips 0, 1 and 2
   * - L13
     - The interface and specification did not say when a west restart record suppressed the cut record.
     - There is no cut record. The specification's sections Frame index and Restart rules give what the
       restart record carries and when it ends a frame.
     - the documents

Defects of release 1.4
----------------------

Simulation of release 1.4 at the ports of the macro and of the row with legal input showed the defects below.
L14, L15 and L17 have runs that fail on the design that had the defect and pass on the mended design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Case
     - Change
     - Covered by
   * - L14
     - With independent feeds, a core reset of a strip while its east neighbour waited for the first row of a
       frame that the strip had not admitted made the neighbour count that frame as dropped at the west. The
       two paired frames one apart and the row stopped.
     - A restart record moves the west index by its count alone, in any state.
     - ``make row-link``, test ``feeds_reset``, strips 0, 1 and 2, short and long resets
   * - L15
     - Under one readout, a core reset of a strip between frames while the other strips took the next frame's
       sof did the same.
     - As L14.
     - ``make row-link``, test ``shared_reset``, strips 0, 1 and 2
   * - L16
     - Both resets of one instance asserted together while the others ran cleared its frame index, and a
       shared readout stopped.
     - Both resets of one instance may be asserted together only with those of every other instance of the
       row, as at power-up, and no outcome is stated for other input (integration notes, Resets; interface,
       Reset release order).
     - the documents; no run
   * - L17
     - A second core reset of one instance sent a restart record that counted again a frame that the first
       restart record had reported. The east neighbour moved its west index one frame too far, paired the
       later frames one apart and, under one readout, stopped the row.
     - The sending side counts the frames that its restart records report as well as its first-row records,
       so a restart record counts only frames that nothing has reported.
     - ``macro +test=second_reset``; ``make row-restart``, test ``repeat_reset``, strips 0, 1 and 2
