031 Release 1.2: sign-off's and the own checks on build A2
===========================================================

Build A2 of run 030 (commit 8c71a6d's flow; its ``views/layout_checksum.txt``
is the committed one), 2026-12-21 from 20:03, all side by side and without
the release bars::

    signoff run signoff/diopside.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions \
        -j 6 --out build/signoff/record                  # renews runs/signoff.csv
    signoff run signoff/diopside.toml --only clocks,electrical,ir,rebuilt,crossings -j 4 --out /var/cache/figs12
    make signoff-own
    signoff run signoff/diopside.toml --only drc -j 4 --out /var/cache/drc12      # the kit's extra rules too
    make correlate

The record run passed its eight checks and wrote 14 figures to
runs/signoff.csv (committed in bd42365); the second passed all five
(rebuilt: the committed views, the checksum view among them, equal the
build's). Sign-off's figures:

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
                                       (run 028)       (this run)
=====================================  ==============  ==============
setup WNS, func, slow                  +0.246 ns       +0.254 ns
worst setup or recovery, shift, slow   +3.642 ns       +3.641 ns
hold WNS, fast (both modes)            +0.021 ns       +0.029 ns
clock_skew                             0.349 ns        0.302 ns
clock slew at typical                  129 ps          74 ps
``clk`` mean arrival, slow/typ/fast    2.585/1.659/    2.599/1.669/
                                       1.142 ns        1.151 ns
IR drop, worst rail                    0.123%          0.127%
power                                  123.19 mW       123.37 mW
clock / register / combinational /     16.13 / 34.95   16.31 / 34.94
SRAM power                             / 16.45 / 55.66 / 16.47 / 55.66
placed cells                           43,928          43,834
utilization                            56.73%          56.68%
wire                                   2,790,148 um    2,790,916 um
=====================================  ==============  ==============

Own checks (``make signoff-own``, all pass): skew 0.459 ns at slow and
0.196 ns at fast; clock pins (every figure within bounds); scan shift 5,668
flip-flops on 9 chains, the 128 spares on none; spare distance worst
register 140.6 um; strict antenna 0 markers, 4 gates accepted at ratios up
to 209.7; netlist compare, four-state and receive depths pass.

Power of release 1.0 on the same workload: ``signoff run --only power`` in a
clone of ee1722a on run 023's rebuilt layout gave 125.51 mW: clock 18.66,
registers 35.04, combinational 16.16, SRAMs 55.66 mW. By the instance
report, its tree had 1,418 intermediate ``buf_8`` (8.17 mW) and 66
``buf_8`` dummy loads (0.67 mW); release 1.1's had 1,290 (6.36 mW) and 14
(0.14 mW). So release 1.1's 2.3 mW fall lies in the clock network (-2.53 mW);
why the tree builder built fewer buffers on that placement was not found.

``make correlate`` (route.odb and the ECO's first extraction, slow corner,
worst 200 endpoints; ``flow/reports/correlate_summary.py``):

============  =========  ==========  ===========  ============
estimate      worst est  median gap  largest gap  within 0.15
============  =========  ==========  ===========  ============
placement     +0.438     +0.148      +0.592       90
global route  +0.120     -0.182      -0.377       59
============  =========  ==========  ===========  ============

Release 1.0 (runs 014, 017, 019): 67 within 0.15 ns, median gap -0.171 ns,
largest -0.378 ns; release 1.1 on run 025's layout: 103, -0.146, -0.422.
The routed databases hold no pin access points any more, so the script now
computes them before its global route, as the global-route stage does; run
without them on build A, the estimate missed the pins of 1,001 nets
(EST-0026) and read 113 within 0.15 ns at a median gap of +0.108 ns, which
was not a measure of the flow.

The DRC run with the kit's extra rules (no release bars, so sign-off ran
them): PASS, 3 of 3 items, 0 markers in the main deck's parts (front, back,
wells) and in all six extra parts, 6,932 s (the last part, ``extra0``, took
about 115 minutes on the loaded machine); density was not checked, and the
SRAMs are the kit's black boxes.
