038 Release 1.3.1 from a shallow clone
======================================

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in
``git clone --depth 1`` of ad53a11 under /work (a shallow repository, so
``git archive`` of any older commit would have failed), with ``build/`` a new
empty folder under /var/cache and an empty environment but for PATH,
PDK_ROOT, FLOW_HOME, PYTHON_EXE and an empty HOME, 2026-12-22 03:01 to 04:27
in one uninterrupted run (1 hour 25 minutes 45 seconds wall, peak process
4.72 GB by ``time -v``), beside a CI run in another clone. The commit was
tagged ``v1.3.1`` after the run.

make built release 1.2's layout in ``build/diopside`` from the checkout, from
synthesis on, and every stage result had the checksum that
``views/layout_checksum.txt`` names. It then wrote the patched copy, built
the ECO in ``build/diopside_eco1`` from that layout, and its
``views/layout_checksum_1.3.txt`` equalled the committed one: the copy's
netlist, ``eco_patch.odb``, ``eco_routed.def``, ``final.odb``, ``final.def``
and ``final.gds``. Both spare lists and the pin lists equalled the committed
views too. Sign-off with the release bars::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 300 s
    PASS  rtl          7 of 7 items passed, 952 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside_eco1: 32 passed; not applicable: levels, faults

The figures equal run 036's and, for the ECO, runs 034 and 035's:

=====================================  ====================  ====================
Figure                                 ``diopside``          ``diopside_eco1``
=====================================  ====================  ====================
setup slack at slow, func              +0.254 ns             +0.253 ns
hold slack at fast                     +0.029 ns             +0.029 ns
power on the workload                  123.37 mW             123.38 mW
wire                                   2,790,916 um          2,792,014 um
static IR drop, worst rail             0.127%                0.127%
sign-off's clock_skew                  0.302 ns              0.302 ns
frozen figures                         (none)                3 added, 3 removed,
                                                             0 resized, 0 moved,
                                                             38 nets rerouted
=====================================  ====================  ====================

The sky130 reference of the frozen RTL passed lock, design, size, bench,
coverage, mutants and goals, and its early check. Every own check of both
IHP levels passed: skew (5,625 and 5,626 ``clk`` sinks, spread 0.459 ns slow
and 0.196 ns fast), clock pins, scan shift, the spare check on the frozen
layout (64 complete clusters) with the ECO's figures (62 complete, 75
registers beyond 150 um), strict antenna (0 markers on each), netlist compare
(40 runs on each, the ECO's with the copy's bench and cases), four-state on
the checkout and on the copy, receive depths and current density (0.258 on
each).

CI (``.ci/run`` in a fresh clone of ad53a11, HOME unset) passed in 13 minutes
38 seconds.
