002 Global route shifts the gated clock branches
================================================

Global route of run 001 finished without overflow (Metal2 48%, Metal3 45%,
Metal4 12%, Metal5 18% used, with adjustments of 0.65, 0.5, 0.15 and 0.15),
but the clock spread over the 5,633 ``clk`` sinks grew from 0.526 ns to
0.749 ns on global-route parasitics, above the 0.6 ns of the specification.

::

    Clock clk, slow corner, late rising arrival at each sink (ns)
    min 2.319  mean 2.835  max 3.067  spread 0.749
    torus_port.rx_slot[16].gate.gate    64  min 2.366  mean 2.383  max 2.403
    free                              3313  min 2.735  mean 2.925  max 3.053

Grouping the sinks by the clock gate above them showed the cause. Every gate's
registers sit within 50 ps of each other, but the groups lie 0.05 to 0.55 ns
ahead of the ungated registers. The builder balanced the gated branches on the
platform's clock wire estimate (2.49 ohm/um), while the router puts the long
branch wires on Metal3 to Metal5 (0.63 to 1.54 ohm/um). The wire-heavy gated
branches, with their latency-matching buffers, gain the most from that.

We fixed it in two places. The tree is now built and the SRAM clocks trimmed
with ``set_wire_rc -clock -layer Metal4`` (``CTS_WIRE_LAYER``), which brought
the routed spread to 0.557 ns. The global-route stage then measures each
gate's group and each SRAM clock buffer on routed parasitics, and puts
``sg13g2_buf_2`` stages (about 90 ps each) in front of a gate whose registers
are more than 0.1 ns ahead of the ungated mean, and in front of an SRAM clock
buffer that is ahead of its target. A second pass found nothing left to trim.

.. list-table::
   :header-rows: 1

   * - Global-route parasitics, slow corner
     - Run 001 tree
     - Metal4 estimate
     - Metal4 estimate and trims
   * - Arrival min / mean / max (ns)
     - 2.319 / 2.835 / 3.067
     - 2.508 / 2.861 / 3.065
     - 2.570 / 2.893 / 3.065
   * - Spread over all sinks (ns)
     - 0.749
     - 0.557
     - 0.495
   * - Trim buffers
     - 0
     - 0
     - 34

Setup at global route before repair read -0.727 ns on the run 001 tree and
-0.597 ns with the Metal4 estimate, against -0.03 ns after the tree, as
expected from the pessimistic routed estimate. Repair at global route took it
to -0.12 ns with 453 hold buffers on the run 001 tree.

A first version of the trim routine built the buffers through odb and routed
the whole design again. ``repair_design`` then stopped with EST-0104
(inconsistent parasitics state), so the trims go in with ``insert_buffer``
inside ``global_route -start_incremental`` and ``-end_incremental``, which
needs the detailed placer to have run once in the session.
