041 Release 1.3.2 from a shallow clone
======================================

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in
``git clone --depth 1 --branch v1.3.2`` of commit 030bdb9 under /work (a
shallow repository), with ``build/`` a new empty folder under /var/cache and
an empty environment but for PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE and an
empty HOME, 2026-12-22 09:55 to 11:25 UTC in one uninterrupted run on an
otherwise idle machine (1 hour 29 minutes 24 seconds wall, peak process
4.79 GB by ``time -v``, exit status 0). An earlier start of the same
command on 5656ca9 was cut off by a machine stop before its own checks had
ended; its results are not used. 030bdb9 differs from 5656ca9 only in
``.ci/run``, a comment in ``flow/ci.mk`` and one paragraph of
doc/releases.rst.

make built release 1.2's layout in ``build/diopside`` from the checkout,
from synthesis on, and ``views/layout_checksum.txt`` written from it equals
the committed one byte for byte (``cmp``). It then wrote the patched copy,
whose ``synth.v`` kept its MD5 (e1e3f077cbd4e8ff98a9c92ebcb41727), built
the ECO in ``build/diopside_eco1`` from that layout, and its
``views/layout_checksum_1.3.txt`` equals the committed one: the copy's
netlist, ``eco_patch.odb``, ``eco_routed.def``, ``final.odb``,
``final.def`` and ``final.gds``. Both spare lists equal the committed views
too. Sign-off with the release bars (lines of the log)::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 788 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 242 s
    PASS  rtl          7 of 7 items passed, 880 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside_eco1: 32 passed; not applicable: levels, faults

The figures in sign-off's ``report.json`` equal run 038's:

=====================================  ====================  ====================
Figure                                 ``diopside``          ``diopside_eco1``
=====================================  ====================  ====================
setup slack at slow, func              +0.254 ns             +0.253 ns
hold slack at fast                     +0.029 ns             +0.029 ns
power on the workload                  123.37 mW             123.38 mW
wire                                   2,790,916 um          2,792,014 um
static IR drop, worst rail             0.127%                0.127%
sign-off's clock_skew                  0.302 ns              0.302 ns
=====================================  ====================  ====================

The sky130 reference of the frozen RTL passed lock, design, size, bench,
coverage, mutants and goals, and its early check (SIGNOFF PARTIAL, as for
every level without a layout). Every own check of both IHP levels passed:
skew (5,625 and 5,626 ``clk`` sinks, spread 0.459 ns slow and 0.196 ns
fast), clock pins, scan shift, the spare check on the frozen layout (64
complete clusters of 64, worst register 140.6 um) with the ECO's figures
(62 complete, worst register 228.4 um), strict antenna (0 markers on each,
20 accepted on 4 gates up to a ratio of 209.7), netlist compare (40 runs on
each, the ECO's with the copy's bench and cases), four-state on the
checkout and on the copy, receive depths and current density (worst ratio
0.258 on each).

CI
--

``.ci/run`` in fresh ``git clone --depth 1`` clones, with an empty HOME and
the same environment, on an idle machine:

=========================  ===================  ==================================
Commit                     ``make ci``          wall time (``time -v``)
=========================  ===================  ==================================
5656ca9                    one step at a time   17 min 28 s (203% CPU), passed
5656ca9 with 030bdb9's     three steps at a     10 min 11 s, passed
CI change (uncommitted)    time
030bdb9                    three steps at a     10 min 25 s (360% CPU), passed
                           time
=========================  ===================  ==================================

The bench at 6.25 ns (``ci-eco-period``) had taken the serial run from 16
min 47 s on 7e4b966 to 17 min 28 s, and 19 min 12 s when a release run
shared the machine. ``.ci/run`` now calls ``make -j3
--output-sync=target ci``: every step keeps its thread count (4), the
patched copy and the layout through placement are built once, and each
step's output stays together in the log.
