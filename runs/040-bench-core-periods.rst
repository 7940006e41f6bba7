040 The ECO's bench at every core period
========================================

The patched copy's bench (release 1.3, ``build/diopside_eco1/source``)
passed ``signoff run --only design,bench`` with ``clk`` at 5.00, 6.00, 6.45,
6.67, 7.14, 7.50, 8.00 and 11.76 ns, and failed at 6.25 ns::

    FAIL  bench        13 of 14 items passed, 27 s
            fail run/test=apb,cases=cases: BENCH FAIL clear race sweep missed the cycle of the clear or
            a neighbour, after: clear race on STATUS bit 5: 42 trials, event edge at clear edge -1 in 3,
            0 in 0, +1 in 4

The base is 7e4b966. This run changes only the patch's bench, generator and
apb cases, and runs the copy's bench at every core period from 5.00 to
12.00 ns in steps of 0.05 ns.

Cause
-----

The apb run's 42 clear races issued a corrected load 1 to 21 cycles after
the first ``clk`` cycle that saw the STATUS write's setup phase, and relied
on ``pclk`` (20 ns, from 3.3 ns) drifting against ``clk`` between races to
move the clear. At 6.25 ns the clear took effect 8 or 9 cycles after that
cycle, depending on the phase. Every race took 122 or 123 cycles, so the
phase moved by a nearly fixed step from one race to the next, in lock-step
with the offset, and 16/5 gives only five phases. The offsets that could
have met the clear's cycle came with the phase that moved the clear the
other way. From a trace of the old bench at 6.25 ns::

    trace clear race offset 5: load in cycle 2842, event edge 2844, clear edge 2845, STATUS 00000100
    trace clear race offset 6: load in cycle 2965, event edge 2967, clear edge 2966, STATUS 00000120

The lock-step does not need a small q. The old bench's apb run, built once
and run at all 141 periods, missed a cycle at 16 of them, among them 5.35 ns
(q = 107) and 8.45 ns (q = 169). A copy of ``rtl/apb_regs.sv`` in which a
clear wins over an event in its cycle fails the old races at 7.14 ns (``STATUS
event lost to a clear in its cycle or before``), but at 6.25 ns no race
judged it wrong and only the coverage check failed the run.

Fix
---

The bench now sets the phase for each race. When a race starts, the next
low phase of ``pclk`` is stretched so that the following rising edge, the
setup edge of the STATUS write, lands (k + 1/2)/64 of a ``clk`` period after
a rising edge of ``clk``. The stretch is at most one ``clk`` period and never
negative, so ``pclk`` never runs faster than 20 ns, and signoff still finds
20.0 ns applied. The cycle that holds the placed edge is the race's
start cycle, and the load is issued 1 + offset cycles after it. The
directive carries k in the six free bits above the race bit. The generator
gives 16 phases (k = 0, 4, ..., 60) with offsets 1 to 10 at each, 160 races
in all, and ``race_covered`` fails unless every phase puts the event one
cycle before the clear, in its cycle and one cycle after it. The judgement
is the model's rule as before: the event is kept when its edge is at or
after the clear's.

With the phase fixed, every later ``pclk`` edge of the race is at a fixed
time after a ``clk`` edge, so the clear takes effect at a fixed ``clk`` edge,
which depends only on the phase f (a fraction of the period) and the period
P. In all 160 races at each of the 141 periods, traced in a build of the
bench outside signoff, it was edge 3 + floor(f + 40/P) after the start
cycle's: the request flop in ``pclk`` two edges after setup, then two
synchronizer flops and STATUS in ``clk``. The event's edge is 3 + offset
after the start cycle's, so the race puts the event offset - floor(f + 40/P)
cycles from the clear. For P from 4.5 to 20 ns the floor is 2 to 9 at every
phase, and offsets 1 to 10 reach -1, 0 and +1 at each. The ratio of the two
periods does not enter, since no phase is left to the drift. Outside that
range the check fails as it should. At 4.40 ns one phase misses the cycle
after the clear, and at 25.00 ns seven miss the cycle before it.

Commands
--------

::

    python3 tests/gen_cases.py                  (in the edited copy)
    make eco_source
    make eco_synth
    signoff run signoff/diopside_eco1.toml --only design,bench,coverage,mutants,gatesim -j 6 \
        --out build/signoff/eco1_function
    python3 tests/period_sweep.py --periods 5.00,6.25,7.14,8.00 --jobs 4 \
        --source build/period_sweep/old_source --out build/period_sweep/old
    python3 tests/period_sweep.py --jobs 6 --out build/period_sweep/new --csv build/period_sweep/new/periods.csv
    make ci-eco-period CI_OUT=build/bench_ci

The patch was written again from the checkout's eight files against the
edited copy, with a/ and b/ prefixes and the same header. A clean copy made
by ``make eco_source`` equals the edited one (``diff -r`` shows only the two
file lists that the script writes), and ``tests/eco_patch_stale.sh`` passes on
the new patch. make found the copy's synthesis stamp unchanged and ran no
synthesis or layout stage. ``build/diopside_eco1/synth.v`` has the MD5 that
``views/layout_checksum_1.3.txt`` names (e1e3f077cbd4e8ff98a9c92ebcb41727),
and neither checksum view changed.

Results
-------

``tests/period_sweep.py`` ran each period in a folder of its own with one
core, six at once, in 30 minutes 14 seconds (64 to 88 s a period). Its
table is runs/040-periods.csv. The old bench's column is the apb run alone
from one build of release 1.3's bench, since its other nine runs are the
same in both:

=============  =======  ======================  ===========================
q              Periods  Old bench, apb passed   New bench, signoff passed
=============  =======  ======================  ===========================
1              2        2                       2
2 to 5         5        4                       5
6 to 20        19       14                      19
21 to 99       51       48                      51
100 to 240     64       57                      64
all            141      125                     141
=============  =======  ======================  ===========================

Every period of the new bench gave ``-1 in 16, 0 in 16, +1 in 16, 16 phases
of pclk``. The old bench failed at 5.35, 5.50, 5.55, 6.25, 6.65, 7.20, 7.60,
8.45, 9.75, 10.35, 10.40, 10.50, 10.55, 10.80, 11.00 and 11.05 ns.

The periods with q = 1 are 5.00 ns (4/1) and 10.00 ns (2/1), where a
free-running ``pclk`` keeps one phase against ``clk``. q = 2 is 8.00 ns
(5/2), q = 3 is 6.00, 7.50 and 12.00 ns, q = 5 is 6.25 ns, q = 7 is 5.60,
7.00 and 8.75 ns, and q = 8 is 6.40 ns. All pass with the same counts, since
the races no longer use the drift.

On the copy made from the old patch (``git show
HEAD:eco/diopside_eco1.patch``, applied in ``build/period_sweep/old_source``)
the script fails as it should::

     6.25 ns     16/5  q   5  fail  race 3/0/4  55 s  run/test=apb,cases=cases: BENCH FAIL clear race sweep missed ...
     7.14 ns  1000/357  q 357  pass  race 2/2/3  55 s
    period_sweep: 3 of 4 periods passed, table in build/period_sweep/old/periods.csv
    period_sweep: FAIL at 6.25 ns

It also fails a period whose run times out (``--timeout 5``: ``signoff timed
out after 5 s | no readable report``).

The ECO's function checks on the copy, 3 minutes 52 seconds::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 52 s
    PASS  gatesim      20 of 20 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 229 s
            note: survivor 96 (control): rtl/control.sv:136: control.fma_kind is never reset

========================  ==========================  ==========================
Figure                    Old bench (run 036)         New bench
========================  ==========================  ==========================
lines                     99.878 % (822 of 823)       99.878 % (822 of 823)
branches                  99.783 % (460 of 461)       99.783 % (460 of 461)
mutants, all              30 of 30                    30 of 30
mutants, control          19 of 20                    19 of 20
apb run at 7.14 ns        1.70 s                      2.12 s
apb cycles (compare)      138,519                     151,920
========================  ==========================  ==========================

The line and branch not reached are the ``default`` arm of the clear decode
in ``rtl/apb_regs.sv`` (line 244), as before. The draw is the same, and the
survivor is the one that no port can show (doc/verification.rst, Mutants).
The ten runs took 2.43 s together at 7.14 ns, and 1.7 to 3.1 s at the other
periods on a busy machine. ``tests/netlist_compare.sh`` on the patched
layout's netlist and the copy's sky130 netlist with the new bench passed all
40 runs. The hand-made copies of ``rtl/apb_regs.sv`` in which a clear wins
over an event in its cycle, or the bit is set one cycle late, fail the new
apb run at 5.00, 6.25, 7.14 and 12.00 ns.

The new CI step ``ci-eco-period`` (design and bench at 6.25 ns, four cores)
took 47.6 s and 52.7 s in two runs, beside ``ci-eco``'s 172 s in run 036.

Not run
-------

No layout stage ran, and the release sign-off of either level was not run
again. ``make ci`` was not run as a whole, only its new step and
``tests/eco_patch_stale.sh``. Coverage, mutants and gatesim ran at 7.14 ns
only, and the sweep checks design and bench only. The relation 3 + floor(f +
40/P) was measured, not derived from the specification. At five pairs of
period and phase (6.35 ns with k = 0, 6.85 with 28, 8.45 with 12, 10.85 with
52, 11.55 with 20) a later ``pclk`` edge, 18 to 31 after the placed one,
meets a ``clk`` edge to the picosecond. The race's STATUS read ends about 13
edges after the placed one, so these edges fall in the transfers that bring
STATUS back, and the simulator orders them as it does any coincident edges
of a free-running ``pclk``.
