014 Clean make signoff of ed0614d, continued to run 017
=======================================================

Run 014 was ``make -j3 signoff SIGNOFF_FLAGS="--record --release"
SIGNOFF_THREADS=6`` in a fresh clone of commit ed0614d, with ``build/`` a new
empty folder under /var/cache, routing stages at 8 threads and the others at
4. Each tool call was wrapped to log its wall time and peak memory.

It built both kits and the IHP layout through the first routed ECO round,
and then stopped in the second round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_21878_/Y' and net '_00355_'
        at grid (154800, 558000): found route to 1 pins, expected 2

The round had one slew miss to repair (0.61 ns on an SRAM ``A_DIN`` pin
against its 0.60 ns limit) and no setup miss. Its first ``repair_design``
changed four nets, setup repair found nothing to do, and the second
``repair_design`` stopped. Since ed0614d every repair had the 600 um wire
limit, so commit 4de9cf4 took the wire limit out of the ECO (long wires are
buffered before routing). Run 015 continued the same ``make`` command in the
same build after ``git pull`` of 4de9cf4, rebuilt both ECO rounds, and
stopped on the same error at the same net. The wire limit was not the cause.

The second electrical repair is there to mend what setup repair removes
(run 007). After a setup repair that changed nothing, it built its trees
from the round's global routes, which are stale for the nets that the first
repair had changed. Commit dd82621 runs it only when setup repair changed a
cell, and run 016 continued the build again from the first ECO round. Both
rounds then finished, but the slew miss stayed: repair judges the net on
placement estimates, found nothing to do, and the round touched no net. We
stopped run 016 before sign-off, since its own extracted report still showed the miss.

Commit 927814c added a step to each round that sizes up the driver of every
slew or capacitance miss of the round's extracted report that repair left as
it was. Its first try stopped at once, because it looked the SRAM pin up by
an STA pattern that the brackets in the name defeat (7e4e56a looks it up in
the database). Run 017 continued the build from the first ECO round at
7e4e56a.

The stamps of this flow hash content, so make kept synthesis to detailed
routing in runs 015 to 017 (their inputs are equal in all these commits) and
rebuilt both ECO rounds, the GDS, the views, sign-off of both levels and the
own checks. That is what a clean run of 7e4e56a would give at the same
thread counts, since every stage here has repeated byte for byte (runs 012
and 013), but it was not made as one uninterrupted run.

Stages
------

.. list-table:: Wall time and peak memory of each tool call
   :header-rows: 1

   * - Stage
     - Run
     - Threads
     - Wall time
     - Peak memory
   * - synthesis, IHP / sky130
     - 014
     - 1
     - 42 s / 61 s
     - 151 / 165 MB
   * - floorplan, scan, grid
     - 014
     - 4
     - 3 s, 2 s, 3 s
     - 171 MB
   * - place (timing-driven)
     - 014
     - 4
     - 248 s
     - 799 MB
   * - cts
     - 014
     - 4
     - 312 s
     - 559 MB
   * - grt
     - 014
     - 8
     - 358 s
     - 1,230 MB
   * - route
     - 014
     - 8
     - 1,347 s
     - 3,774 MB
   * - eco1
     - 014 / 017
     - 8
     - 1,255 s / 909 s
     - 4,412 / 4,228 MB
   * - final (second ECO round)
     - 017
     - 8
     - 54 s
     - 817 MB
   * - GDS, parasitics, views, own timing
     - 017
     - 1 to 4
     - 15 s, 16 s, 5 sessions of 9 to 24 s, 2 x 2 sessions of 20 s
     - 625 MB

The largest single process was the first ECO round, at 4.4 GB (``time -v``
over the whole make). The machine's memory in use, sampled every 30 s, peaked
at 15.7 GB, with other runs sharing it. The own timing of the final layout
ran twice side by side, because its Makefile rule names two targets without
grouping them, which make -j runs as two recipes.

Timing by stage
---------------

.. list-table:: Slow corner, func mode (ns)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS (fast)
     - Notes
   * - place
     - +0.254 / 0
     - -0.102 (before the tree)
     - ``scan_en`` tree 13 buffers deep
   * - cts
     - +0.195 / 0
     - +0.024
     -
   * - grt, after repair
     - +0.047 / 0
     - +0.043
     - no overflow; clock spread 0.486 ns
   * - route, extracted
     - -0.097 / -0.17
     - +0.010
     - 0 router markers, 0 antenna nets after one antenna round
   * - eco1, run 017
     - +0.192 / 0
     - +0.041
     - 35 nets touched, 16 cells added, ``place15225`` sized up to ``sg13g2_buf_4``
   * - final, run 017
     - +0.192 / 0
     - +0.041
     - nothing to change; hold +0.131 at slow; no slew, capacitance or fanout miss

``make correlate`` on this ``route.odb`` and its extracted SPEF (worst 200
endpoints, slow corner): global route read +0.047 ns at worst against
-0.097 ns extracted, with a median gap of -0.171 ns (the estimate
pessimistic) and 67 of the 200 within 0.15 ns. Placement read a median
0.152 ns above extraction, with 99 within 0.15 ns.

Sign-off
--------

Run 017's ``make signoff`` (7e4e56a) passed the own checks: the clock spread
(0.483 ns at slow, 0.196 ns at fast, limit 0.6 ns), the scan shift through all
nine chains (``scan_en`` 13 buffers deep), the strict antenna probe (0
markers, two gates accepted at ratio 211.8, 787 s on four threads), the
netlist comparison (40 runs), the four-state start and the receive buffer at
depths 8, 16 and 24. ``timing_sky130`` gave the estimate of run 010 again.
Sign-off of the IHP block stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions``
then wrote the record (``runs/signoff.csv``, commit ee1722a), all eight checks
passing::

    figures: bench_cmac_per_cycle=0.5 synth_cells=29054 die_area_um2=2.9192e+06 core_area_um2=2.6645e+06
      cell_area_um2=7.2594e+05 wire_length_um=2.7793e+06 power_mw=125.51 period_ns=7.14 setup_slack_ns=0.19163
      hold_slack_ns=0.030646 timed_endpoints=24886 exceptions=16 excepted_endpoints=1266 max_delays_ns=7.14

Run 018 is ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` at
ee1722a in the same build. make found every stage current and ran sign-off of
both levels and the own checks, in 20 minutes (peak process 3.9 GB)::

    PASS  electrical   19 of 19 items passed, 199 s
    PASS  slack        39 of 39 items passed, 200 s
    PASS  ir           2 of 2 items passed, 576 s
    PASS  lvs          10 of 10 items passed, 588 s
    PASS  drc          3 of 3 items passed, 804 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults
    antenna_strict: PASS (0 markers in 31 rules, 10 accepted on 2 gate(s), 834 s)

.. list-table:: Sign-off's figures, run 018
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / shift, slow
     - +0.192 ns / +3.940 ns (a recovery path from ``rst_n``)
   * - Hold slack, fast / slow
     - +0.031 ns / +0.127 ns
   * - Clock skew / clock slew / ``clk`` mean arrival, slow
     - 0.309 ns / 67 ps / 3.33 ns
   * - Power on the workload / static IR drop
     - 125.5 mW / 0.157% (VDD), 0.128% (VSS)
   * - Placed cells / cell area / utilization
     - 42,854 / 725,940 um2 / 56.1%
   * - Wire / vias / router markers
     - 2.78 m / 264,349 / 0

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells. A separate ``signoff run --only drc`` of this layout (run 020) ran all
862 rules, the extra ones included, in 5,163 s with 0 markers.
