008 make signoff: the layout of run 007 rebuilt and signed off
===============================================================

``make gds views timing`` and then ``make -j3 signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` ran at commit 388ecf8 in
``build/diopside``. The two ECO rounds ran again from run 007's
``route.odb`` with the fanout clone step, which found no driver to split
once antenna diodes were left out of the count. ``final.odb`` and
``final.gds`` came out byte for byte equal to run 007's (same MD5), so run
007's stage figures stand for this layout.

Sign-off of the IHP block (``build/signoff/diopside``) ran every check, in
both modes, at the slow, typical and fast corners:

::

    PASS  slack        39 of 39 items passed, 266 s
    PASS  electrical   19 of 19 items passed, 265 s
    PASS  lvs          10 of 10 items passed, 955 s
    PASS  drc          3 of 3 items passed, 5617 s
            note: density was not checked
    SIGNOFF PASS diopside: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - Value
   * - Setup slack, func, slow (1.08 V, 125 C)
     - +0.027 ns at 24,887 timed endpoints
   * - Hold slack, func, fast (1.32 V, -40 C) / slow
     - +0.023 ns / +0.146 ns
   * - Shift mode, setup slow / hold fast
     - +1.190 ns / +0.023 ns
   * - Clock skew / clock slew / ``clk`` latency, slow
     - 0.310 ns / 65 ps / 2.79 ns
   * - Power on the workload / static IR drop
     - 125.2 mW / 0.16%
   * - Placed cells / cell area / utilization
     - 42,449 / 716,590 um2 / 55.8%
   * - Wire / vias / router violations
     - 2.99 m / 262,740 / 0
   * - Coverage, lines / branches; mutants, all / control
     - 99.9% / 99.8%; 100% / 95% (survivor 96, ``fma_kind`` reset)

The sky130 reference (``build/signoff/diopside_sky130``) passed lock,
design, bench, coverage, mutants, size and goals, and the early check of its
netlist passed. The reference is synthesized only, so its layout checks do
not run. A full ``signoff run`` of it stops on the missing routed database
(``error run: the configuration has no files.odb``). The own checks of
``make signoff`` passed: clock spread (``tests/check_skew.py``), scan shift
through all nine chains of the routed database, the IHP/sky130 netlist
comparison (40 runs), the four-state reset simulation and the receive buffer
at depths 8, 16 and 24.

Not covered by this run, as sign-off's notes say: density rules (the block
carries no metal fill), the SRAMs' insides (the kit's black boxes), glitch
power (activity from a simulation without delays), equivalence with
``scan_en`` or ``test_mode`` at 1 and of the ``scan_out`` ports (the scan
shift check covers the chains), and two memory-port check outputs that the
rtl check compared on 20,000 random cycles and did not prove.

Before this run, sign-off's drc alone (``--only drc``) passed on run 006's
layout in 5,015 s, the front-end extra rules taking about 80 minutes. The
kit's antenna deck, made stricter so that a diode joined only through upper
metal is not counted (``signoff help closing``), gave 0 markers on the GDS
of runs 006 and 007. That probe was run by hand and is not part of
``make signoff``.
