019 Release 1.0 from a clean checkout
=====================================

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a fresh
clone of the release commit ee1722a (tag ``v1.0``), with ``build/`` a new
empty folder under /var/cache, from 08:29 to 09:55 in one uninterrupted run.
Routing stages ran at 8 threads and the others at 4. The record of
runs/signoff.csv came from run 017's layout, so the release bars held this
run to it.

The layout came out byte for byte that of runs 017 and 018: ``place.odb``,
``cts.odb``, ``route.odb`` and ``final.odb`` have the MD5 sums of that build
(``final.odb`` eaf281ef...). ``grt.odb`` differs as a file, with the same log
and reports line for line, and detailed routing then gave the same
``route.odb``.

.. list-table:: Wall time and peak memory of each tool call
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Peak memory
   * - synthesis, IHP / sky130
     - 1
     - 50 s / 73 s
     - 151 / 165 MB
   * - floorplan, scan, grid
     - 4
     - 4 s, 2 s, 3 s
     - 171 MB
   * - place (timing-driven)
     - 4
     - 269 s
     - 799 MB
   * - cts
     - 4
     - 354 s
     - 559 MB
   * - grt
     - 8
     - 374 s
     - 1,230 MB
   * - route
     - 8
     - 1,420 s
     - 3,452 MB
   * - eco1 (35 nets touched, ``place15225`` sized up)
     - 8
     - 1,048 s
     - 4,321 MB
   * - final (nothing to change)
     - 8
     - 68 s
     - 817 MB
   * - GDS, parasitics, views, own timing
     - 1 to 4
     - 2.5 minutes in all
     - 625 MB
   * - sign-off of both levels and the own checks
     - 6
     - 23 minutes (the antenna probe 1,028 s, sign-off's drc 999 s)
     - 4.4 GB at most

The whole run took 1 hour 26 minutes, and the largest single process reached
4.4 GB (``time -v`` over the whole make). The machine's memory in use, sampled every 30 s, peaked at
11.9 GB, with the extra-rule DRC run of the same layout beside it.

Sign-off of the IHP block, with the release bars::

    PASS  drc          3 of 3 items passed, 999 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults
    figures: ... setup_slack_ns=0.19163 hold_slack_ns=0.030646 power_mw=125.51 wire_length_um=2.7793e+06 ...

Every own check of ``make signoff`` passed: clock spread, scan shift through
the nine chains, the strict antenna probe (0 markers, two gates accepted at
ratio 211.8), the netlist comparison (40 runs), the four-state start and the
receive buffer at depths 8, 16 and 24. The sky130 reference's checks without
layout and its timing estimate gave the results of run 010. The figures
equal run 018's, so the README's table holds for this run too.

Not covered by this run: the kit's extra DRC rules, which sign-off leaves
out of a release of this size (run 020 ran them on the same layout, 0
markers), density, and the items of the README's "Open and not covered".
