013 Clean make signoff of d8767c4: scan enable behind 110 buffers
=================================================================

``make -j3 signoff SIGNOFF_FLAGS="--record --release" SIGNOFF_THREADS=6``
ran in a fresh clone of commit d8767c4 with an empty build folder, from
04:08 to 04:57. Synthesis to GDS, the views and the own timing all finished,
and the layout is byte for byte that of ``build/exp2`` in run 012 (same
``grt.odb``, ``route.odb`` and ``final.odb``). Own timing of the final
layout read setup +0.272 ns at slow and hold +0.044 ns at fast, with no
slew, capacitance or fanout miss. The clock spread check passed (0.526 ns at
slow, 0.239 ns at fast, limit 0.6 ns).

The scan shift check then failed before sign-off started, so this run has no
verdict::

    Error: scan_chains.tcl, 137 chain 0: SCE of g_lane\[0\].fma.e1_tag\[20\]_reg does not come from scan_en
    scan_shift: FAIL (chain trace, see .../scan_shift/chains.log)

The trace follows ``SCE`` back through at most 32 buffers. The ``scan_en``
tree of this layout was 110 ``sg13g2_buf_1`` deep at its deepest sink, against
11 in run 008. Timing-driven global placement runs ``repair_design`` while
its cells still move and keeps the buffers, and the fanout tree it built for
5,708 scan enables came apart into long series strings as the cells moved.
Sign-off cannot see this. ``scan_en`` is held by case analysis in both
modes, so the string is never timed. At about 0.2 ns a buffer (estimate), a
shift-to-capture change of ``scan_en`` would need over 20 ns to reach the
deepest flops.

The fix (ed0614d) keeps the ``scan_en`` and ``test_mode`` nets
``dont_touch`` during global placement, so that the repair after placement
builds their trees. On a placement of that commit the deepest ``scan_en``
sink is 13 buffers down and ``test_mode`` 12, and placement slack stays at
+0.254 ns. The next clean run is run 014.

A full ``signoff run`` of this layout (``-D layout=build/exp2/final``,
``--out build/signoff/exp2``) was started alongside, to see the new flow
through sign-off's checks early.
