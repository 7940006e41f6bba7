006 Current ECO script on the routed database
=============================================

``make final gds views timing`` ran the ECO stage of the current
``flow/eco.tcl`` from the routed database of run 004, with the earlier stages
held (``make -o``). The script now removes chains of four or more
``rebuffer`` cells before repair and repairs setup without the plain buffer
move. One round gave:

::

    Stage eco, slow corner (1.08 V, 125 C), func constraints
    setup WNS -0.076 ns, TNS -0.281 ns       (before: -1.221 ns, -18.2 ns)
    Clock clk: min 2.688  mean 3.051  max 3.200  spread 0.512

Sign-off's timing and layout groups and equiv on this layout
(``--only timing,layout,equiv``) agree: setup -0.0762 ns at 8 of 11,790
endpoints, from ``g_lane[1].fma.e5_significand[15]`` to
``g_lane[1].fma.e6_result[25]``; hold +0.138 ns slow and +0.022 ns fast;
clock skew 0.282 ns; power 125.4 mW; IR drop 0.15%. Electrical adds two pins
at 2.72 ns of slew (limit 2.507 ns) on one net the ECO left long, beside the
SRAM read-data capacitance and the ``scan_out`` buffers of run 005. The
scan shift check passes on this database.

.. list-table::
   :header-rows: 1

   * - Slow corner, extracted
     - Run 005 layout
     - Run 006 layout
   * - Setup WNS / TNS (ns)
     - -0.428 / -0.90
     - -0.076 / -0.28
   * - Failing endpoints
     - 12
     - 8
   * - Hold WNS slow / fast (ns)
     - 0.132 / 0.020
     - 0.138 / 0.022

Not run on this layout: the function group, logic checks other than equiv,
DRC and LVS. A second ECO round, which closed setup on an earlier trial
layout, is the next step.
