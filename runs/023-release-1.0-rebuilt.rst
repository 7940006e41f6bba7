023 Release 1.0 rebuilt from its commit, and its clock pin figures
=================================================================

Release 1.1 judges its clock pins against release 1.0, so the 1.0 layout was
rebuilt: a fresh clone of commit ee1722a (release 1.0), an empty build folder
under /var/cache, and

::

    make views timing     # THREADS 4, ROUTE_THREADS 8 as committed

It ran from 12:17 to 13:18 beside the first release 1.1 flow (run 024). The
rebuilt ``final.odb`` has the MD5 sum of the release 1.0 database of runs 017
and 019 (eaf281ef...), so the release stays buildable from its commit and the
figures below are those of the signed-off layout.

``tests/clock_pins.tcl`` then read that layout, its SPEF and its Liberty
views at each corner, one timing session a corner and mode::

    CLOCK_PINS_LAYOUT=<1.0 build>/diopside CLOCK_PINS_OUT=build/tests/clock_pins_1.0 \
        openroad -exit -no_init -no_splash tests/clock_pins.tcl

Its sessions use the func SDC and corner files of the working tree, which
equal those of ee1722a. The figures it wrote are committed as
``tests/cases/clock_pins_1.0.txt``, the base that ``make signoff`` judges
the new layout against.

::

    Figure               Unit   slow clk  slow pclk    typ clk   typ pclk   fast clk  fast pclk
    liberty_capacitance  pF        0.340      0.035      0.310      0.034      0.279      0.034
    net_capacitance      pF        0.340      0.035      0.310      0.034      0.279      0.034
    liberty_tree_min     ns        2.127      0.438      1.377      0.280      0.960      0.194
    liberty_tree_max     ns        2.587      0.445      1.660      0.284      1.147      0.198
    session_tree_min     ns        2.127      0.438      1.377      0.280      0.960      0.194
    session_tree_max     ns        2.587      0.445      1.660      0.284      1.147      0.198
    mean_latency         ns        3.330      0.592      2.051      0.371      1.338      0.247
    late_min             ns        3.163      0.618      1.938      0.387      1.257      0.257
    late_max             ns        3.647      0.624      2.235      0.392      1.453      0.261
    sinks                           5625         59       5625         59       5625         59
    sram_sinks                        16          0         16          0         16          0
    driver_early         ns        0.777      0.082      0.471      0.052      0.290      0.033
    driver_late          ns        0.859      0.090      0.521      0.057      0.321      0.037

The ``liberty_*`` rows are read from the views, the ``session_*`` rows are
the same figures from a session that reads the SDC as the timing model does
(no driving cell, no input transition, no derate), and they agree to the
picosecond. ``mean_latency`` and the ``late_*`` range count the SDC's driving
cell and derates and equal the clock table of doc/integration.rst for release
1.0. ``driver_*`` is the arrival at the loads of the pin's net, the share of
the driving cell and the wire.

Run on this layout against its own figures, the check fails, as it should:
the ``clk`` pin's load of 0.340 pF is above the 0.03 pF bound at every
corner, and the figures with the driving cell do not fall.
