024 First release 1.1 layout: the pclk pin buffer adds more than its own delay
===============================================================================

The first full layout of the release 1.1 flow (spares, a new buffer at each
clock pin, the ``scan_en`` delay line and the timed shift SDC), built from an
empty build folder at d920f51 with the release 1.1 changes uncommitted:

::

    make final                       # 12:17 to 13:11, THREADS 4, ROUTE_THREADS 8
    make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6

Placement added 64 spare clusters. At the extracted slow corner the layout
met setup with +0.192 ns and hold with +0.018 ns at fast, 43,893 placed
cells, 56.7% utilization. The sign-off run was stopped once every check but
drc, rebuilt, levels, faults and record had passed (drc was running the kit's
extra rules, which take about 85 minutes), since the layout was to change:
slack passed 39 of 39 items, shift hold included, crossings 13 of 13 in both
modes, constrained 19 of 19, and lock, design, size, bench, coverage,
mutants, gatesim, equiv, rtl, structure, placement, macros, grid, routing,
antenna, power, ir, lvs, corners, parasitics, clocks, electrical, sdc and
exceptions passed. No verdict was given and none is claimed.

``tests/clock_pins.tcl`` against the release 1.0 figures (run 023) failed on
``pclk`` alone::

    slow   pclk  liberty_tree_min        0.438    0.551   +0.113  up to +0.085 FAIL
    slow   pclk  liberty_tree_max        0.445    0.561   +0.116  up to +0.085 FAIL
    slow   pclk  mean_latency            0.592    0.657   +0.065  below old    FAIL
    typ    pclk  liberty_tree_min        0.280    0.351   +0.071  up to +0.055 FAIL
    fast   pclk  liberty_tree_min        0.194    0.243   +0.049  up to +0.039 FAIL
    clock_pins: FAIL, 15 figures

Cause, from the expanded clock path to a ``pclk`` register at slow, with the
views' conditions (no driving cell, no input transition):

::

    release 1.0                                   first 1.1 layout
    pclk (in)            0.000 slew 0.000         pclk (in)              0.000 slew 0.000
    clkbuf_0_pclk/X      0.085                    clkbuf_pin_pclk/X      0.086  load 0.045 pF
                                                  clkbuf_0_pclk/X        0.108  input slew 0.037
    clkbuf_1_1_0_pclk/X  0.119                    clkbuf_1_1_0_pclk/X    0.121

In release 1.0 the ``pclk`` pin already drove a single root buffer, placed
about 100 um from the pin (0.035 pF on the pin), with an ideal edge at its
input. A second buffer in front of it adds its own 0.086 ns and turns the
root's input into a real slew, which costs the root another 0.023 ns. The
``clk`` pin, with two roots 1.5 mm away, passed at every corner.

Fix, in ``flow/cts.tcl``: where the pin drives a single root buffer, that
root moves beside the pin and takes the pin buffer's name; a new buffer is
added only where the pin drives several roots. Run 025 is the layout with
that change.
