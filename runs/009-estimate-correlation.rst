009 Estimated against extracted parasitics on the run 008 route
===============================================================

Run 007 read -0.168 ns at global route after repair and -1.193 ns (TNS
-21.2 ns) on the extracted routed database before the ECO, which then rerouted
408 nets. We compared the two net by net on ``route.odb`` of run 008 (the same
layout), with ``make correlate`` at commit 8eff830. It extracts nothing new.
It reads the extracted slow-corner SPEF of the ``eco1`` stage, takes the worst
endpoints on it, and then times the same endpoints and the nets on their paths
on placement estimates and on a fresh global route of the same placement.
``flow/reports/layer_fit.py`` fits wire capacitance and resistance per layer
to every extracted net over 20 um, from the router's wires.

::

    make IHP=build/corr THREADS=8 correlate          # 5 min
    python3 flow/reports/correlate_summary.py build/corr/reports

Layer fit
---------

.. list-table:: Extracted slow corner (capacitance at its 1.12 scale), 20,250 nets, against the run 008 estimates
   :header-rows: 1

   * - Layer
     - Fitted C (fF/um)
     - Run 008 estimate C
     - Fitted R (ohm/um)
     - Platform R (ohm/um)
     - Wire (mm)
   * - Metal2
     - 0.125
     - 0.116
     - 0.43
     - 2.54
     - 700
   * - Metal3
     - 0.177
     - 0.177
     - 0.44
     - 1.54
     - 1,086
   * - Metal4
     - 0.137
     - 0.143
     - 0.43
     - 0.63
     - 383
   * - Metal5
     - 0.198
     - 0.183
     - 0.44
     - 0.68
     - 818
   * - Via
     -
     -
     - 20 a via
     - 2 a via
     -

The capacitance of run 002's fit, which global route and the ECO used, was
still close. The resistance was not. The platform's figures put Metal2 six
times above extraction and the vias at a tenth of it, and placement used
2.07 ohm/um for every signal wire. A high wire resistance shields the far
part of a long net from its driver, so the driver's delay and slew were
computed for a lighter load than the extracted one. The fit by net length
gives the same resistance for every class, and capacitance that rises with
length on Metal5 (0.173 fF/um for nets under 100 um, 0.195 over 600 um),
because long nets run in full bundles beside each other.

Worst 200 endpoints
-------------------

.. list-table:: Slow corner, func mode, the worst 200 endpoints on extraction (worst -1.192 ns)
   :header-rows: 1

   * - Estimate
     - Worst (ns)
     - Median of estimate - extracted (ns)
     - Largest gap (ns)
     - Within 0.15 ns
   * - Placement, run 008 figures
     - -0.184
     - 0.261
     - 1.555
     - 34
   * - Global route, run 008 figures
     - -0.168
     - 0.180
     - 1.500
     - 66
   * - Placement, ``flow/rc.tcl``
     - +0.069
     - 0.407
     - 1.849
     - 24
   * - Global route, ``flow/rc.tcl``
     - -0.291
     - 0.104
     - 1.232
     - 122

.. list-table:: Capacitance of the 1,202 nets on those paths, extracted over estimated, run 008 figures / ``flow/rc.tcl``
   :header-rows: 1

   * - Class
     - Nets
     - Extracted (pF)
     - Over placement
     - Over global route
   * - Forwarding select (``operand_stage`` source registers)
     - 4
     - 0.611
     - 1.24 / 1.29
     - 1.17 / 1.10
   * - Over 500 um
     - 66
     - 14.220
     - 1.22 / 1.27
     - 1.17 / 1.10
   * - 100 to 500 um
     - 249
     - 13.498
     - 1.05 / 1.08
     - 1.06 / 1.05
   * - Under 100 um
     - 883
     - 8.891
     - 1.03 / 1.05
     - 0.96 / 0.94

The worst four endpoints (``operand_c[60]``, ``[28]``, ``[59]``, ``[27]``)
show the class. A forwarding select register (``sg13g2_sdfrbpq_1``) drives
1.2 mm of Metal5 to six loads, 0.337 pF extracted against 0.254 pF on the
fitted global route, and a ``sg13g2_nand2_1`` further on drives 1.1 mm to a
single load, 0.296 pF against 0.220 pF. At slews of 2.1 and 2.7 ns each
picofarad counts several times over, so the path that reads +0.04 ns on the
global route reads -1.19 ns extracted. With the fitted figures the
global-route estimate of the long nets comes within 10%, but no estimate
sees the bundle's coupling on a single long net. The cure is to keep such
nets off X1 drivers.

Fix
---

``flow/rc.tcl`` now gives placement, the tree and global route the fitted
resistance and capacitance, with capacitance scaled per corner as extraction
scales it (slow 1.12, fast 0.88). ``repair_design`` keeps the ECO's margins
of 20% below the slew and capacitance limits at every stage, and buffers
every wire over 600 um. An X1 cell reached the slew limit on about 900 um of
extracted Metal5. Setup repair after the tree keeps 0.1 ns, the median gap
that remains at global route. Placement's estimate reads further above
extraction than before (median 0.41 ns), since its Steiner trees are shorter
than the routes and it now has the low resistance, so the margin matters
there too.

The flow with these settings is run 012. Not checked here: the fast
corner, hold, and the typical corner, which the estimates do not serve.
