028 Release 1.1 from a clean checkout
=====================================

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a fresh
clone of a71d24b under /work (so that sign-off's lock check reads the
specification's lock beside it), with ``build/`` a new empty folder under
/var/cache and an empty environment but for the tool and kit paths, from
15:31 to 17:01 in one uninterrupted run (1 hour 29 minutes wall, peak
process 4.65 GB by ``time -v``). Routing stages ran at 8 threads and the
others at 4, beside the build of run 027. The record of runs/signoff.csv
came from run 025's layout, so the release bars held this run to it. The
commit was tagged ``v1.1`` after the run.

Its placement took the other outcome of the mirroring tie of run 026 against
run 027's build of the same commit, so the two layouts differ (``final.odb``
890c15e6... against 8a933471...), but the spares sit where placement left
them in both, and ``views/spares.csv`` equals the committed list.

Sign-off of the IHP block, with the release bars::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  crossings    13 of 13 items passed, 107 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  drc          3 of 3 items passed, 642 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 733 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults

    setup_slack_ns=0.24554 hold_slack_ns=0.020898 power_mw=123.19 ir_drop_pct=0.12333
    clock_skew_ns=0.34944 clock_slew_ps=129.14 placed_cells=43928 utilisation_pct=56.727

Every own check of ``make signoff`` passed:

::

    check_skew: PASS         slow 0.462 ns (2.408 to 2.870), fast 0.192 ns
    clock_pins: PASS         42 figures against release 1.0 (tests/cases/clock_pins_1.0.txt)
    scan_shift               nine chains, all 5,668 flip-flops, the 128 spare flip-flops on none
    spare_distance: PASS     64 complete clusters, worst g_regfile[0].regfile.read_data_a[3]_reg 140.6 um from spare_059
    antenna_strict: PASS     0 markers in 31 rules, 26 accepted on 6 gates (ratios 200.2 to 210.0)
    netlist_compare: PASS    40 runs
    four_state: PASS
    rx_depths: PASS
    current_density: PASS    worst ratio 0.258, VSS Metal1 cell pins

The sky130 reference gave SIGNOFF PARTIAL with its seven layout-free checks
and its early check passing, as in release 1.0, and ``make timing_sky130``
repeated run 021's figures.

The routed ECO's first round touched 103 nets (45 hold buffers for 49
endpoints within the hold margin, 5 slew buffers), against the plan's
fewer than 100 and run 025's 27. The port table, the ``scan_en`` table and
the clock tables of doc/integration.rst were taken on this layout with
``flow/reports/port_slack.tcl``, ``flow/reports/scan_enable_slack.tcl`` and
the run's ``tests/clock_pins.tcl`` output.

CI: ``.ci/run`` in a fresh clone of a71d24b with an empty HOME passed
(``ci: 4 passed, 0 failed``).
