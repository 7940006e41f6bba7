033 Release 1.2 from a clean checkout
=====================================

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a fresh
clone of bd42365 under /work (so that sign-off's lock check reads the
specification's lock beside it), with ``build/`` a new empty folder under
/var/cache and an empty environment but for PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE and an empty HOME, from 20:12 to 21:42 in one uninterrupted run
(1 hour 29 minutes wall, peak process 4.41 GB by ``time -v``), beside run 032
and the repeat runs of run 030. The record of runs/signoff.csv came from
build A2 (run 031), so the release bars held this run to it. The commit was
tagged ``v1.2`` after the run.

Every stage's result had the checksum that ``views/layout_checksum.txt``
names, and sign-off's rebuilt check compared the whole file. Sign-off of the
IHP block, with the release bars::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1 of 20271 compare points rest on 20000 random cycles (mem_port.mem_wcheck[3])
    PASS  drc          3 of 3 items passed, 987 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 992 s
    PASS  record       16 of 16 items passed
    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults

Figures, equal to run 031's: setup +0.254 ns, hold +0.029 ns, clock skew
0.302 ns, clock slew 74 ps, IR drop 0.127%, power 123.37 mW (clock 16.31,
registers 34.94, combinational 16.47, SRAMs 55.66), 43,834 placed cells,
utilization 56.68%, 2,790,916 um of wire.

Own checks of ``make signoff``, all PASS: skew, clock pins against release
1.0, scan shift (5,668 flip-flops on 9 chains, the 128 spares on none),
spare distance (worst register 140.6 um), strict antenna (0 markers, 4 gates
accepted at 200.2 to 209.7), netlist compare, four-state, receive depths,
current density (worst ratio 0.258, a VSS Metal1 cell pin). The sky130
reference's checks that need no layout passed as before.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of bd42365
with an empty HOME, 20:15 to 20:32.
