025 Release 1.1 layout: built, recorded and signed off with the release bars
============================================================================

The release 1.1 layout, built with the flow of commit 0a29822. The clock
stage was the first to change against run 024 (``flow/cts.tcl`` moves
``pclk``'s single root to its pin), so run 024's build was copied and
continued from the clock tree; synthesis, floorplan, scan, grid and
placement were taken over unchanged, since make judges stages by the
content of their inputs.

::

    make IHP=build/exp13 final gds views timing          # 14:06 to 14:16, then moved to build/diopside
    signoff run signoff/diopside.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions \
        -j 6 --out build/signoff/record                  # renews runs/signoff.csv
    make signoff-own                                     # every own check
    signoff run signoff/diopside.toml --release -j 6 --out build/signoff/diopside
    openroad -python -no_init -no_splash -threads 1 -exit tests/current_density.py build/signoff/diopside/ir \
        --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

Sign-off with the release bars::

    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults

Every own check passed: skew (0.462 ns at slow, 0.205 ns at fast), clock
pins against release 1.0 (42 figures), scan shift (nine chains, 5,668
flip-flops, the 128 spare flip-flops on none), spare distance (64 complete
clusters, worst register ``g_lane[0].cond_stack.full_reg`` 142.2 um from
``spare_057``), strict antenna (0 markers, 2 gates accepted at ratio 200.2),
netlist compare, four-state, receive depths, and the current density (worst
ratio 0.258).

Figures (sign-off's report.json unless said):

============================================  =====================  =====================
Figure                                        Release 1.0 (run 018)  Release 1.1
============================================  =====================  =====================
setup, func, slow                             +0.192 ns              +0.212 ns
hold, fast                                    +0.031 ns              +0.019 ns
shift recovery / setup, slow                  +3.940 ns              +3.589 / +4.698 ns
clock_skew / port_skew                        0.309 ns / -            0.348 / 0.193 ns
clock slew, typ                               67 ps                  131 ps (limit 150)
clock latency (clk mean, slow)                3.330 ns               2.578 ns
power on the workload                         125.5 mW               123.2 mW
IR drop VDD / VSS                             0.157% / 0.128%        0.125% / 0.120%
placed cells                                  42,854                 43,892
cell area                                     725,940 um2            740,752 um2
utilization                                   56.1%                  56.7%
wire                                          2.78 m                 2.79 m
timed endpoints                               24,886                 30,594
============================================  =====================  =====================

The timed endpoints grow by the scan enable pins and clock-gate test
enables that shift mode now times. The power is 2.3 mW lower than release
1.0's: 16.1 mW of it is clock power, 34.9 mW sequential, 16.5 mW
combinational and 55.7 mW the SRAMs. The components of release 1.0 were not
kept, so where the 2.3 mW went was not found; the spares draw leakage only,
since their inputs are tied.

The worst clock slew, 131 ps at the clock pin of
``torus_port.receive_data[23]_reg``, comes from the tree builder hanging
that register and seven other loads on a branch buffer
(``clkbuf_6_29_0_clk_regs``, ``sg13g2_buf_8``) over 0.12 pF of wire. It is
within the 150 ps limit and was left as built; in release 1.0 the same
register sat on a leaf with 0.037 pF (33 ps).

The ``scan_en`` paths in shift, from ``flow/reports/scan_enable_slack.tcl``
on the same SDC and SPEF: setup at least +21.576 ns at slow, hold +1.323,
+0.690 and +0.377 ns at slow, typ and fast, each worst hold a launch against
``pclk`` into a ``clk`` flip-flop (-1.342 ns at slow on the release 1.0
layout without the delay line, run 022). The port table of
doc/integration.rst comes from ``flow/reports/port_slack.tcl`` on this
layout.
