001 Clock tree with the SRAM clocks on the register tree
========================================================

The trial tree put the 16 SRAM clock pins on a macro tree of their own, with
latency-matching delay buffers, and gave no repair after the tree. We reworked
``flow/cts.tcl``: the SRAM clock pins are disconnected before the builder runs,
the register tree is built with leaf clusters of 8, and each SRAM is then hung
from an ancestor of its nearest ungated register through one ``sg13g2_buf_8``
placed at its clock pins. The ancestor is picked so that the SRAM pins land at
the later of the registers' mean less 0.35 ns and the latest register less
0.45 ns. The SDC is then read again with ``::clock_tree_built`` set, and setup
and hold are repaired with the slow and fast corners loaded.

The builder still puts its root buffer in the middle of the sinks and feeds it
over one untapped net from the west pin, which ``repair_clock_nets`` buffers
once. The tree has 1,947 buffers with a 50 um buffer distance, and 1,813 at
100 um, with the same slack after repair, so the distance was left at 50 um.

::

    Clock tree: registers 2.927 to 3.348 ns, mean 3.219 ns, SRAM clock target 2.898 ns
    [INFO RSZ-0032] Inserted 454 hold buffers.
    setup WNS -0.032 ns, TNS -0.080 ns      (mem_port.read_data[62] to apb_regs.corrected_count[1])

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics
     - Trial tree
     - Run 001
   * - Setup WNS / TNS (ns)
     - -0.381 / -28.7
     - -0.032 / -0.080
   * - Hold WNS slow / fast (ns)
     - -0.324 / not run
     - 0.060 / 0.038
   * - Clock arrival min / mean / max (ns)
     - 3.065 / 3.388 / 3.618
     - 2.857 / 3.212 / 3.383
   * - Spread over all 5,633 sinks (ns)
     - 0.552
     - 0.526
   * - SRAM clock pins (ns)
     - 3.102 to 3.489
     - 2.857 to 2.915
   * - Worst SRAM input hold slack slow / fast (ns)
     - not reported
     - 0.234 / 0.084

The SRAM read path (``B_DOUT`` to its capture register) no longer limits
setup, because the SRAM clock now runs about 0.3 ns ahead of the registers'
mean instead of 0.45 ns behind its capture register. Its capture registers are
still placed far from the data pins (median 330 um to 830 um for copies s and c),
which the placement stage should correct.

Not checked here: all figures use placement parasitics with the platform's
clock wire estimate, and run 002 shows that this estimate misplaces the gated
branches once the clock is routed.
