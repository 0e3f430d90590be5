Run rebuild_1_1
===============

Run ``rebuild_1_1`` was ``make signoff`` started in a clean clone of commit ``72c5aab`` with an empty home folder,
on 8 threads, beside a CI run. It was meant as the release run, with the balancing fix for the clock slew of run
``closure_1_1`` in it, and was stopped during the macro's whole sign-off run, once the quick runs below had shown
that the extraction still split one net. Its stage databases through ``5_4_patch.odb`` are those that the release
run of commit ``4f63b90`` and later reuses, because no input of those stages changed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 87
     -
   * - floorplan to grid
     - 37
     -
   * - global placement and placement
     - 510
     -
   * - clock tree
     - 53
     -
   * - balancing
     - 656
     - 529 balancing cells (4,854 um2), ten of them ``sg13g2_buf_4`` ahead of two or three flip-flop pins of a
       mixed leaf where ``closure_1_1`` had a ``buf_2``; ``clk`` flip-flops at 2.253 to 2.702 ns, skew 0.449 ns,
       port registers 2.265 to 2.495 ns, memory lead 0.950 ns (placement estimate, slow corner)
   * - repair
     - 242
     - setup WNS +0.090 ns
   * - global route
     - 287
     - no overflow, setup WNS +0.234 ns
   * - detailed route
     - 1,676
     - no router marker
   * - ECO
     - 1,177
     - no leaf delayed, 2 memory pins buffered, 626 nets rerouted, router and antenna clean, setup WNS +0.019 ns
       and hold +0.050 ns on the extracted parasitics
   * - patch and final
     - 239
     - no patch needed

Checks on its database
----------------------

``signoff run --only clocks,parasitics`` on ``6_final.odb``: ``clocks`` passed all its items (the typical-corner
clock slew of ``closure_1_1`` is gone) and failed only on the pending row ``barbtail:clocks``, under which nothing
failed any more. ``parasitics`` failed as in ``closure_1_1``, on ``net23671`` at all three corners.

``signoff run --only slack,electrical``: ``slack`` 39 of 39 (setup WNS +0.021 ns, hold WNS +0.025 ns), and
``electrical`` 19 of 19.

The whole run of the macro in ``make signoff`` had passed ``lock``, ``design``, ``bench`` (15 of 15), ``size``,
``structure``, ``placement``, ``antenna``, ``grid``, ``crossings``, ``equiv`` (6 of 6), ``electrical``,
``slack``, ``corners``, ``coverage``, ``macros``, ``constrained``, ``exceptions`` and ``sdc`` when it was stopped,
and had failed ``rebuilt`` (the committed views were still those of ``closure_1_1``), ``clocks`` (the pending row
alone) and ``parasitics`` (``net23671``). The rest was not run.

The split net
-------------

``net23671`` is driven by ``place23672`` (``sg13g2_buf_1``) and has eight loads. In the sign-off's typical SPEF
the pin ``A1`` of ``_141580_`` (``sg13g2_o21ai_1``) is tied by 23.4 ohm to a node that no other resistor reaches,
while the rest of the net forms one tree. The router reaches that pin with a Metal2 segment and a via at its end.
The net's wire was the same in ``5_2_detail_route.odb``, ``5_3_eco.odb`` and ``6_final.odb``, so neither the ECO
nor the patch stage made it. Destroying the wire of that net alone and routing it again on ``5_4_patch.odb``
(incremental global route and detailed route, 841 s on 4 threads) left no router marker and no antenna net, and
the same extraction script as the sign-off's, run on the result, gave every one of 77,770 nets as one tree. That
is the reroute stage of ``flow/barbtail/reroute.tcl``.
