Diopside integration
====================

Diopside is delivered as a flat hard block of 3417.12 x 854.28 um with eight
RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs inside. The memory controller sits
below it, the link block above it, and the sequencer, APB master and test
controller to its west. The east edge has no pins. Ports, cycles and
registers are specified in the interface specification and are not repeated
here.

The part we ship has release 1.3's masks, at 140 MHz: release 1.2's layout
with a metal-only patch that adds STATUS bit 5 (ECC_CORRECTED) and makes ID
read 0x44500003. Its files are built from commit 030bdb9 (doc/releases.rst,
Rebuilding a release). The checkout now carries release 2.0, the 160 MHz
part, which has the same function, ID, outline, pins and pin order and takes
the same slot in the chip. Its files are ``build/diopside_f160`` (layout,
GDS and views) and ``build/diopside_sky130/synth.v``, and its committed views
are ``views/pins_*.csv``, ``views/spares.csv`` and
``views/layout_checksum.txt``.

Release 2.0
-----------

The 160 MHz part keeps release 1.3's port budgets as shares of the period,
counted from the mean clock arrival at the registers as before:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Neighbour and interface
     - 140 MHz
     - 160 MHz
   * - Memory controller, memory port (in and out)
     - 2.5 ns
     - 2.19 ns
   * - Link block, torus port (in and out)
     - 2.9 ns
     - 2.54 ns
   * - Sequencer, control word and flags
     - 3.6 ns
     - 3.16 ns
   * - APB master, against ``pclk``
     - 8.0 ns
     - 8.0 ns

Its tree is new, so a chip balances its clock to 2.0's insertion delay. The
means below are sign-off's (runs 044 and 031), taken at the registers with
the SDC's driving cell. Release 1.3's tree is release 1.2's with three
flip-flops added on leaves that had room, so release 1.2's means stand for
it. The ranges are the late arrivals over every ``clk`` sink, SRAM clock pins
included, from the flow's own timing; no range was measured on release 1.2
or 1.3, and release 1.1's (run 028) stand beside.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - ``clk`` mean, 2.0
     - ``clk`` mean, 1.2
     - late range, 2.0
     - late range, 1.1
   * - slow (1.08 V, 125 C)
     - 2.593
     - 2.599
     - 2.548 to 3.017
     - 2.408 to 2.870
   * - typ (1.20 V, 25 C)
     - 1.655
     - 1.669
     - not measured
     - 1.542 to 1.831
   * - fast (1.32 V, -40 C)
     - 1.136
     - 1.151
     - 1.115 to 1.288
     - 1.065 to 1.257

The mean is 6 ps earlier at slow and 15 ps earlier at fast than release
1.2's, so a chip balanced to release 1.3 sees the block's budgets move by no
more than that. The range is later by 0.13 to 0.15 ns at slow, because the
SRAM clock pins and the capture registers now arrive later. ``pclk`` arrives
at 0.545 ns at slow and 0.234 ns at fast. Each port group's fast hold margin
is in Port budgets, below, beside release 1.2's.

The 2.0 layout timed with release 1.3's 140 MHz constraints (``make
timing_140``, the flow's own timing on the extracted layout) has +0.662 ns
of setup at slow and +0.051 and +0.011 ns of hold at slow and fast, so
machines that run the part at 140 MHz keep every budget. At 160 MHz it draws
152.2 mW on the workload at typical (sign-off, run 044), and the static IR
drop is 0.157%. By group, against release 1.2 at 140 MHz (run 031; release
1.3 adds 0.015 mW) and the same scaled to 160 MHz:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Group (mW)
     - 2.0 at 160 MHz
     - 1.2 at 140 MHz
     - 1.2 scaled to 160 MHz
   * - Clock network
     - 22.82
     - 16.31
     - 18.64
   * - Registers
     - 45.92
     - 34.94
     - 39.93
   * - Combinational
     - 19.81
     - 16.47
     - 18.82
   * - SRAMs
     - 63.62
     - 55.66
     - 63.61
   * - Total
     - 152.17
     - 123.37
     - 141.00

Beyond the frequency, the registers and the clock network take 10.2 mW more,
for the FMA's 642 added flip-flops and their clock tree, and the
combinational logic 1.0 mW.

Most tables below were measured on release 1.1 (commit a71d24b, run 028),
and each names its release and run. Release 1.2 (commit bd42365) keeps the
outline, pins, pin order, grid, spare list and RTL of release 1.1, and its
layout is rebuilt byte for byte from its commit. Its placement differs in the
mirroring of cells, 13 branch buffers of the register tree are ``buf_16``,
and the routed ECO added 3 buffers in place of 52. Where release 1.2 or 1.3
measured a figure again, it is given beside, and the main figures of every
release are in doc/releases.rst. Release 1.0 (commit ee1722a) is given
where release 1.1 changed a figure.

Abstract
--------

.. table:: Outline and layers (release 1.1, run 028, from final.odb, final.gds, the LEF view and sign-off's routing check)

   ========================  ====================================================
   Item                      Value
   ========================  ====================================================
   Size and origin           3417.12 x 854.28 um (2,919,177 um2), origin lower left
   Core                      (30.24, 30.24) to (3386.88, 824.04) um
   Signal routing            Metal2 to Metal5 (0.70, 1.09, 0.32 and 0.68 m of wire),
                             Metal1 only inside cells and at their pins
   Supply grid               Metal1 rails, Metal5 straps over the SRAMs, TopMetal1
   Blocked in the abstract   Metal1 to TopMetal1, x 0 to 3386.88 um, full height
   Free for the chip         TopMetal2 over the whole block (no shape in the GDS)
   ========================  ====================================================

The 30.24 um strip along the east edge holds no metal, so the abstract leaves
it open. The supply pins are the TopMetal1 stripes, each the full height of
the block and 2.2 um wide, with VSS and VDD alternating every 37.8 um.

.. table:: Supply pins on TopMetal1 (release 1.1, run 028, from final.odb; the grid is that of release 1.0 and is kept since)

   =====  =======  ======================  ======================
   Net    Stripes  First stripe, x in um   Last stripe, x in um
   =====  =======  ======================  ======================
   VSS    45       42.74 to 44.94          3369.14 to 3371.34
   VDD    44       80.54 to 82.74          3331.34 to 3333.54
   =====  =======  ======================  ======================

The LEF gives each stripe as three rectangles (the stripe and a 1.64 um stub
at each edge), which is why the abstract holds 132 VDD and 135 VSS pin shapes.
The chip's grid should run horizontally on TopMetal2 and drop a TopVia2 array
onto every stripe. Both SRAM supplies (``VDD`` and ``VDDARRAY``) are tied to the
block's ``VDD``.

Supply
------

Sign-off sets no feed points of its own (``signoff/diopside_f160.toml`` has
no ``power.sources``), so its IR check
feeds each net over all of its TopMetal1 pin shapes as ideal supplies. The load is the power of the testbench's
workload run on the routed netlist at the typical corner (1.2 V, 25 C).

.. table:: Static drop at the workload (release 1.1, run 028, sign-off's power and ir checks)

   ========================  =========================================  ======================================================
   Item                      VDD                                        VSS
   ========================  =========================================  ======================================================
   Worst drop in the block   1.48 mV (0.123%)                           1.42 mV (0.118%)
   Where                     ``clktrim_919307`` at (1097.8, 661.2)      ``clkbuf_leaf_9_clk`` at (1716.9, 196.9)
   Limit per rail            36 mV (3%)                                 36 mV (3%)
   Left for the chip's grid  34.52 mV (2.877%)                          34.58 mV (2.882%)
   ========================  =========================================  ======================================================

In run 028 the block draws 123.2 mW on the workload (release 1.0:
125.5 mW), of which the SRAMs take 55.7 mW, or about 103 mA per rail
at 1.2 V. Release 1.0 dropped 1.89 mV (0.157%) on VDD and 1.53 mV (0.128%)
on VSS. On release 1.3's masks the worst rail drops 1.53 mV (0.127%) at
123.38 mW (run 034), so about 34.5 mV stay left for the chip's grid there
too. The drop of the chip's grid adds to the block's, so the chip keeps its
own within the last row. Note that the block's figure holds every
TopMetal1 stripe at the supply over its whole length. The drop along the
stripes between the chip's TopMetal2 straps, and in the TopVia2 arrays,
therefore falls in the chip's share, and the straps should be close enough to
keep the stripes nearly equipotential. The drop is static, from activity
without glitches.

Current density
~~~~~~~~~~~~~~~

``tests/current_density.py`` (in ``make signoff``) reads the segment and via
currents that sign-off's ir check solved for ``VDD`` and ``VSS`` at the
workload, and compares each with the technology LEF's DC current density
limit for its layer or cut, times the width or the cut count that the
database gives at that place. It fails above a ratio of 1, on a layer that
carries current without a limit, and on any line it cannot read.

.. table:: Worst ratio of current to the DC limit per layer (release 1.1, run 028)

   ====================  ======  ======================  ======  ======================
   Layer                 VDD     VDD, where              VSS     VSS, where
   ====================  ======  ======================  ======  ======================
   Metal1 rails          0.193   (1441.7, 192.8)         0.185   (1706.1, 665.3)
   Metal1 cell pins      0.200   (1601.2, 200.3)         0.258   (1623.9, 430.6)
   Via1 to Via4          0.040   (1593.6, 434.7)         0.038   (1707.0, 196.6)
   Metal5 straps         0.027   (304.3, 706.4)          0.022   (43.8, 100.2)
   TopVia1               0.048   (2727.6, 707.1)         0.041   (2614.2, 100.2)
   TopMetal1 stripes     0.000   fed along its length    0.000   fed along its length
   ====================  ======  ======================  ======  ======================

The worst is a Metal1 cell pin, where a rail's current enters a cell, at
0.258 of its limit; the rails themselves reach 0.193 at most, and every
via layer 0.048 at most. Left out: the SRAMs' own supply pins, which are
the grid's sinks (the Metal4 segments that the solver runs along them are
listed but not judged, up to 0.114 mA); the signal and clock nets; AC,
peak and RMS limits; and temperature, since the LEF states no temperature
and the kit's process specification gives these limits for 11 years at
105 C, below the slow corner's 125 C. TopMetal1 carries next to no current,
because sign-off feeds each net along the whole length of its TopMetal1
stripes, so the current of the chip's real feed points is not judged.

Clocks
------

``clk`` (140 MHz, 7.14 ns) and ``pclk`` (50 MHz, 20 ns) enter on the west edge
at y = 434.28 and 436.38 um. They are asynchronous to each other, and every
crossing inside the block ends in a synchronizer or a handshake. In
release 1.3 ``clk`` drives 5,626 sinks, 16 of them the SRAM clock pins, and
``pclk`` drives 61 (5,625 and 59 up to release 1.2). The 125 spare
flip-flops left unused have their clock pins tied low and are no sinks.

Each pin drives one ``sg13g2_buf_16`` in the core's first sites beside it:
``clkbuf_pin_clk``, which drives the 1.5 mm trunk to the two roots of the
``clk`` tree in the middle of the core, and ``clkbuf_pin_pclk``, the root of
the ``pclk`` tree. In release 1.0 the ``clk`` pin drove that trunk itself.

.. table:: Clock pins of releases 1.0 and 1.1, from the Liberty views and the extracted pin nets (runs 023 and 028, tests/clock_pins.tcl)

   ====================  ==============  ==============  ==============  ==============
   Corner                ``clk`` pin,    ``clk``, 1.1    ``pclk`` pin,   ``pclk``, 1.1
                         1.0 in pF       in pF           1.0 in pF       in pF
   ====================  ==============  ==============  ==============  ==============
   slow (1.08 V, 125 C)  0.340           0.021           0.035           0.022
   typ (1.20 V, 25 C)    0.310           0.021           0.034           0.023
   fast (1.32 V, -40 C)  0.279           0.022           0.034           0.024
   ====================  ==============  ==============  ==============  ==============

The pin capacitance is the views' ``capacitance`` of the pin, which equals
the extracted capacitance of the pin's net within 1 fF: one buffer input and
the 30 um from the pin to the core's edge.

.. table:: Insertion delay from the pin in ns, as the Liberty views state it (min_clock_tree_path to max_clock_tree_path; releases 1.0 and 1.1, runs 023 and 028)

   ====================  ===============  ===============  ==========  ===============  ===============  ==========
   Corner                ``clk``, 1.0     ``clk``, 1.1     pin buffer  ``pclk``, 1.0    ``pclk``, 1.1    pin buffer
   ====================  ===============  ===============  ==========  ===============  ===============  ==========
   slow (1.08 V, 125 C)  2.127 to 2.587   2.201 to 2.641   0.100       0.438 to 0.445   0.449 to 0.458   0.085
   typ (1.20 V, 25 C)    1.377 to 1.660   1.412 to 1.687   0.060       0.280 to 0.284   0.286 to 0.293   0.055
   fast (1.32 V, -40 C)  0.960 to 1.147   0.979 to 1.163   0.041       0.194 to 0.198   0.198 to 0.204   0.039
   ====================  ===============  ===============  ==========  ===============  ===============  ==========

These count from the pin with no input transition and no derate, as the
views do. The pin buffer's column is its own delay under the same
conditions. At every corner the new figures exceed release 1.0's by less
than that delay (for ``clk`` at slow, +0.074 and +0.054 ns against
0.100 ns), so the trunk behind the buffer did not grow.

.. table:: Clock insertion delay in ns with the SDC's driving cell (releases 1.0 and 1.1, runs 023 and 028)

   ====================  ==========  ===============  ==========  ===============  ==========  ===============
   Corner                ``clk``     ``clk``, late    ``clk``     ``clk``, late    ``pclk``    ``pclk``, late
                         mean, 1.0   min to max, 1.0  mean, 1.1   min to max, 1.1  mean, 1.1   min to max, 1.1
   ====================  ==========  ===============  ==========  ===============  ==========  ===============
   slow (1.08 V, 125 C)  3.330       3.163 to 3.647   2.585       2.408 to 2.870   0.555       0.579 to 0.588
   typ (1.20 V, 25 C)    2.051       1.938 to 2.235   1.659       1.542 to 1.831   0.350       0.366 to 0.372
   fast (1.32 V, -40 C)  1.338       1.257 to 1.453   1.142       1.065 to 1.257   0.237       0.247 to 0.253
   ====================  ==========  ===============  ==========  ===============  ==========  ===============

The ``pclk`` figures of release 1.0 were 0.592 (0.618 to 0.624) at slow,
0.371 (0.387 to 0.392) at typ and 0.247 (0.257 to 0.261) at fast. The means
are taken at the registers, each midway between the early and late arrival,
and the late ranges cover every sink and include the 5% late derate. They
count from the edge at the input of the SDC's driving cell
(``sg13g2_buf_2``), which now takes 0.047 to 0.052 ns at slow to reach the
``clk`` pin, against 0.78 to 0.86 ns with the 0.340 pF of release 1.0. That
share falls with the pin's load, and with it 0.74 ns of the ``clk`` mean at
slow. The ``clk`` ranges at slow and fast equal the run's
``final_*_clock_spread.rpt``, and the typical ones come from the same session
of ``tests/clock_pins.tcl``. The SRAM clock pins are the earliest sinks on
purpose, since an early SRAM clock helps the read path.

The core-domain spread of the late arrivals, SRAM clock pins included, is
0.459 ns at slow and 0.196 ns at fast on release 1.3 (``tests/check_skew.py``,
run 034), against 0.462 and 0.192 ns in release 1.1 (run 028) and 0.483 and
0.196 ns in release 1.0, and within the 0.6 ns of the specification. The
patch added one sink to the ``clk`` tree and two to the ``pclk`` tree, each
on a leaf with room under the fanout limit, and the core-domain spread did
not move.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The SDC hangs each input and output delay
on the register whose clock arrives nearest the mean (sign-off's
``at_mean_arrival``). The chip's clock tree should therefore balance the
neighbors' registers to the block's, taking the insertion delays above at the
``clk`` pin. Each side then has its own budget, and the setup uncertainty of
0.21 ns comes off the block's side.

.. table:: Budget outside the block and worst slack inside, in ns (release 1.1, run 028, flow/reports/port_slack.tcl)

   ========================================================  ======  ===========  ==========  ==========
   Ports                                                     Budget  Setup, slow  Hold, slow  Hold, fast
   ========================================================  ======  ===========  ==========  ==========
   ``mem_rdata``, ``mem_rcheck`` in                          2.5     2.625        0.276       0.039
   ``mem_wdata``, ``mem_wcheck``, ``mem_wstrb`` out          2.5     3.627        0.386       0.148
   ``tor_rx_data``, ``tor_rx_valid`` in                      2.9     1.850        0.250       0.039
   ``tor_tx_ready`` in                                       2.9     0.423        0.740       0.233
   ``tor_tx_data``, ``tor_tx_valid``, ``tor_rx_ready`` out   2.9     2.466        0.474       0.181
   ``seq_cw`` in                                             3.6     1.584        0.271       0.025
   ``seq_flags`` out                                         3.6     1.954        0.444       0.170
   ``apb_*`` in, ``pclk``                                    8.0     11.217       0.246       0.074
   ``apb_*`` out, ``pclk``                                   8.0     11.093       0.422       0.144
   ========================================================  ======  ===========  ==========  ==========

.. table:: The same on the release 1.2 layout, in ns (run 033's build, flow/reports/port_slack.tcl)

   ========================================================  ======  ===========  ==========  ==========
   Ports                                                     Budget  Setup, slow  Hold, slow  Hold, fast
   ========================================================  ======  ===========  ==========  ==========
   ``mem_rdata``, ``mem_rcheck`` in                          2.5     2.745        0.199       0.030
   ``mem_wdata``, ``mem_wcheck``, ``mem_wstrb`` out          2.5     3.550        0.472       0.158
   ``tor_rx_data``, ``tor_rx_valid`` in                      2.9     1.874        0.184       0.031
   ``tor_tx_ready`` in                                       2.9     0.480        0.645       0.218
   ``tor_tx_data``, ``tor_tx_valid``, ``tor_rx_ready`` out   2.9     2.326        0.537       0.183
   ``seq_cw`` in                                             3.6     1.658        0.204       0.012
   ``seq_flags`` out                                         3.6     1.812        0.495       0.168
   ``apb_*`` in, ``pclk``                                    8.0     11.216       0.247       0.075
   ``apb_*`` out, ``pclk``                                   8.0     11.093       0.421       0.143
   ========================================================  ======  ===========  ==========  ==========

.. table:: The same on the release 2.0 layout at 6.25 ns, in ns (run 044's build, flow/reports/port_slack.tcl)

   ========================================================  ======  ===========  ==========  ==========
   Ports                                                     Budget  Setup, slow  Hold, slow  Hold, fast
   ========================================================  ======  ===========  ==========  ==========
   ``mem_rdata``, ``mem_rcheck`` in                          2.19    0.082        0.296       0.078
   ``mem_wdata``, ``mem_wcheck``, ``mem_wstrb`` out          2.19    2.364        0.394       0.135
   ``tor_rx_data``, ``tor_rx_valid`` in                      2.54    0.776        0.284       0.068
   ``tor_tx_ready`` in                                       2.54    0.681        0.336       0.094
   ``tor_tx_data``, ``tor_tx_valid``, ``tor_rx_ready`` out   2.54    2.086        0.521       0.180
   ``seq_cw`` in                                             3.16    1.141        0.269       0.060
   ``seq_flags`` out                                         3.16    1.371        0.511       0.179
   ``apb_*`` in, ``pclk``                                    8.0     11.219       0.241       0.070
   ``apb_*`` out, ``pclk``                                   8.0     11.019       0.425       0.146
   ========================================================  ======  ===========  ==========  ==========

Against release 1.2 every input group gains fast hold margin (``seq_cw``
from +0.012 to +0.060 ns, the memory inputs from +0.030 to +0.078 ns), and
the output groups keep theirs within 23 ps. The memory inputs have the least
setup, since the syndrome is now formed ahead of their register.

These are the flow's own figures on its extracted SPEF. The worst, ``seq_cw``
into ``control.issue[10]_reg`` at fast (+0.012 ns), lies below the hold slack
that sign-off's own extraction gives the whole block at fast (+0.029 ns, run
033); the routed ECO no longer adds hold buffers above 0.01 ns.

``flow/reports/port_slack.tcl`` takes each group's worst path from the func
SDC, one session a corner. On the rebuilt release 1.0 layout (run 023) it
gives release 1.0's table to the picosecond (for example 2.296, 0.264 and
0.070 ns for the memory inputs). The budget is the maximum external delay,
and the minimum is 0 on every port. The scan ports take the memory port's
2.5 ns in functional mode. ``rst_n`` and ``presetn`` have no budget, since
their release is synchronized inside.

Take the worst memory input at slow, ``mem_rdata[20]``. The reference
register's clock arrives 2.750 ns after the edge (late), so the controller's
2.5 ns end at 5.250 ns. The SDC's driving cell (0.063 ns), a hold delay cell
(0.813 ns) and the input buffer (0.281 ns with its wire) take the bit on to
``mem_port.read_data[20]_reg``, which it reaches at 6.410 ns. The next edge
arrives there at 9.576 ns, and less 0.21 ns of uncertainty and 0.331 ns of
setup the bit is required at 9.035 ns, which leaves 2.625 ns. Seen from the
controller, its registers clocked with the block's have 2.5 ns at slow for
clock-to-output and wire, and their outputs must not change before that same
edge, since the block has only 0.039 ns of hold margin at fast.

Take the worst link output at slow, ``tor_rx_ready``. Its register is clocked
at 2.838 ns, and clock-to-output (0.379 ns), four repeaters on the way to
the north edge and the port buffer (1.098 ns together) put the bit on the pin
at 4.314 ns, 1.56 ns after the block's reference register took the edge. The
next edge at the reference register is at 9.890 ns, and less 0.21 ns and the
link's 2.9 ns the bit is required at the pin at 6.780 ns, which leaves
2.466 ns. Seen from the link block, it has 2.9 ns from the pin to the setup
of its own register, and the link outputs hold for at least 0.181 ns after
the edge at fast.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB block. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
clock, so neither release needs to be timed to a clock edge. At power-up we
hold both low with both clocks running, as the testbench does for eight
cycles, and release them together.

``rst_n`` takes effect at once, so the ``clk`` outputs fall to their reset
values at any point of the cycle in which it is asserted. The memory
controller, the link block and the sequencer must be reset with the same
``rst_n``.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During
     - After release
   * - ``rst_n``
     - ``seq_flags`` is 0x18 (READY, grants, TEST and ERROR 0, ACTIVE 3).
       ``tor_rx_ready``, ``tor_tx_valid``, ``mem_wstrb``, ``tor_tx_data``,
       ``mem_wdata`` and ``mem_wcheck`` are 0, and words in the send queue
       and send register are lost. An APB access to STATUS, CORRECTED or
       UNCORRECTABLE completes with ``apb_pslverr`` and read data 0. MODE
       is kept.
     - The register file is cleared and READY rises as the interface
       specification gives. ``tor_rx_ready`` rises at the first edge after
       the synchronizer, and every word taken from then on is kept, also
       while the register file is cleared.
   * - ``presetn``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. MODE returns
       to its reset value in both clocks, and loads use it as the interface
       specification gives. The core keeps running.
     - A transfer may start in the first ``pclk`` cycle after the release,
       as in the bench's resets run, which reads MODE there.

With both asserted, both columns apply. In ``test_mode`` the synchronizers
are bypassed and both resets reach the flip-flops directly. The tester must
then release them away from the clock edges, or with the clocks stopped, and
hold them high while it shifts.

Pins
----

Pins are 0.2 x 1.0 um on Metal2 at the south and north edges and 1.0 x 0.2 um
on Metal3 at the west edge, on the die boundary. Bits run in ascending order,
west to east and south to north. The south and north groups fill the 545 um
channel between the SRAM pairs, and the west group the band between the SRAM
rows.

.. table:: South edge, memory controller, Metal2 at y = 0.5 um (release 1.0, run 017, commit 7e4e56a; unchanged since)

   ==========  ====================================  ====================  ==========
   Order       Ports                                 x, um                 Controller
   ==========  ====================================  ====================  ==========
   0 to 63     ``mem_rdata[0]`` to ``[63]``          1437.60 to 1673.28    drives
   64 to 71    ``mem_rcheck[0]`` to ``[7]``          1676.64 to 1703.04    drives
   72 to 135   ``mem_wdata[0]`` to ``[63]``          1706.88 to 1942.08    receives
   136 to 143  ``mem_wcheck[0]`` to ``[7]``          1945.92 to 1971.84    receives
   144, 145    ``mem_wstrb[0]``, ``mem_wstrb[1]``    1975.68, 1979.52      receives
   ==========  ====================================  ====================  ==========

The controller puts a load's data and check byte on the port in cycle 0 of
the load word, the cycle in which the word is on ``seq_cw``. It sees a store
in cycle 5 of the store word, with ``mem_wstrb`` at 0 in every other cycle and
the data held. ``mem_wcheck`` is valid only with both strobes set, so for a
one-lane store the controller reads, corrects, merges and encodes the word
itself.

.. table:: North edge, link block, Metal2 at y = 853.78 um (release 1.0, run 017, commit 7e4e56a; unchanged since)

   ==========  ====================================  ====================  ================
   Order       Ports                                 x, um                 Link
   ==========  ====================================  ====================  ================
   0 to 63     ``tor_rx_data[0]`` to ``[63]``        1438.08 to 1698.24    drives
   64, 65      ``tor_rx_valid``, ``tor_rx_ready``    1702.56, 1706.40      drives, receives
   66 to 129   ``tor_tx_data[0]`` to ``[63]``        1710.72 to 1970.88    receives
   130, 131    ``tor_tx_valid``, ``tor_tx_ready``    1975.20, 1979.04      receives, drives
   ==========  ====================================  ====================  ================

Each direction is a valid and ready pair, and a word moves at every edge at
which both are 1. ``tor_rx_ready`` is registered and falls while two entries
are still free, so the link can hold its word and valid until ready returns.
``tor_tx_ready`` loads the send register and pops the send queue in the cycle
it arrives, without a register, and has the least setup margin of any port.

.. table:: West edge, sequencer, APB and test, Metal3 at x = 0.5 um (release 1.0, run 017, commit 7e4e56a; unchanged since)

   ==========  ================================================  ====================
   Order       Ports                                             y, um
   ==========  ================================================  ====================
   0 to 95     ``seq_cw[0]`` to ``[95]``                         188.58 to 410.76
   96 to 103   ``seq_flags[0]`` to ``[7]``                       413.28 to 429.66
   104 to 107  ``rst_n``, ``clk``, ``pclk``, ``presetn``         431.76 to 438.90
   108, 109    ``test_mode``, ``scan_en``                        441.00, 443.52
   110 to 118  ``scan_in[0]`` to ``[8]``                         446.04 to 464.52
   119 to 127  ``scan_out[0]`` to ``[8]``                        467.04 to 485.52
   128 to 130  ``apb_psel``, ``apb_penable``, ``apb_pwrite``     488.04 to 492.66
   131 to 138  ``apb_paddr[0]`` to ``[7]``                       495.18 to 511.56
   139 to 170  ``apb_pwdata[0]`` to ``[31]``                     513.66 to 586.32
   171 to 202  ``apb_prdata[0]`` to ``[31]``                     588.84 to 661.08
   203, 204    ``apb_pready``, ``apb_pslverr``                   663.60, 665.70
   ==========  ================================================  ====================

The sequencer drives ``seq_cw`` and reads ``seq_flags``. Bits 95:61 of the word
are reserved and not read inside, and should be tied to 0. The APB registers
are 16 bits wide or less, and none has write bits above bit 5, so
``apb_pwdata[31:6]`` are not read (``apb_pwdata[31:5]`` up to release 1.2)
and twelve of the bits ``apb_prdata[31:16]`` are always 0.

The full lists follow as ``flow/pin_order.py`` writes them from the final
database, with the center of each pin shape in um.

.. csv-table:: South edge (views/pins_south.csv, every release)
   :file: ../views/pins_south.csv
   :header-rows: 2

.. csv-table:: North edge (views/pins_north.csv, every release)
   :file: ../views/pins_north.csv
   :header-rows: 2

.. csv-table:: West edge (views/pins_west.csv, every release)
   :file: ../views/pins_west.csv
   :header-rows: 2

Test
----

Every flip-flop of the design is on one of nine scan chains, and no chain
ends on the first stage of a synchronizer. The 125 spare flip-flops that
release 1.3 leaves are on none, and its three new registers are on chains 5
and 8. In run 028 ``tests/scan_shift.sh`` traced the chains of the routed
database and shifted two patterns through each, and every chain passed, as
they did on the release 1.3 layout in run 034. There ``apb_regs.status[5]``
follows ``apb_regs.status[4]`` on chain 5, and the first two flip-flops of
chain 8 are the new ``apb_regs.bus_write_data[5]`` and
``apb_regs.request_data[5]``. None
of them inverts.

``scan_en`` passes its port buffer and a delay line of four
``sg13g2_dlygate4sd3_1`` (``scan_en_delay_1`` to ``_4``), and then a buffer
tree that is kept out of repair during global placement and built after it.
The shift mode's SDC times it as an input against both clocks, with up to
10 ns and at least 0 ns outside the block, so sign-off's slack check covers
its setup and hold at every scan enable pin and clock-gate test enable, in
both clock domains and at every corner. The tester must therefore change
``scan_en`` no sooner than the rising edge (at the mean register arrival)
and no later than 10 ns after it, in a 40 ns shift cycle. The delay line is
there for hold: against the ``pclk`` edge, whose tree is 0.45 ns deep,
``scan_en`` would otherwise reach ``clk`` registers, whose clock arrives
about 2 ns later, before their hold time (-1.34 ns at slow on the release
1.0 layout, run 022). The func SDC holds ``scan_en`` at 0, and both SDCs
hold ``test_mode`` (1 in shift, 0 in func).

.. table:: Scan chains of release 1.3 (run 034, tests/scan_shift.sh); release 1.2 had 701 on chain 5 and 59 on chain 8

   ==============  ========  ===============
   Chains          Clock     Flip-flops each
   ==============  ========  ===============
   0 to 4, and 6   ``clk``   701
   5 and 7         ``clk``   702
   8               ``pclk``  61
   ==============  ========  ===============

To shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` at 1 and
run ``clk`` and ``pclk`` together at 40 ns. Drive ``scan_in`` after the rising
edge and sample ``scan_out`` before the next one, since the shift mode's SDC
gives each side 10 ns. Bit n of a pattern leaves its chain in shift cycle n
plus the chain's length, so a full load takes 702 cycles, or 28.08 us, and
the shorter chains take filler bits first. The clock gates take ``scan_en``
as their test enable, so every gated clock runs during shift. Shift mode met
setup with 4.713 ns and recovery with 3.641 ns at slow, and hold with
0.021 ns at fast, in the sign-off of run 028. In functional operation both
test pins must be 0.

.. table:: Worst slack of the paths from ``scan_en`` in shift, in ns (release 1.1, run 028, flow/reports/scan_enable_slack.tcl)

   ========================  =====  ===========  ==========  ==========  ==========
   Endpoints                 Pins   Setup, slow  Hold, slow  Hold, typ   Hold, fast
   ========================  =====  ===========  ==========  ==========  ==========
   ``clk`` flip-flops        5,609  21.781       1.335       0.698       0.386
   ``pclk`` flip-flops       59     21.669       4.371       2.613       1.673
   clock-gate test enables   40     21.518       2.076       1.166       0.701
   ========================  =====  ===========  ==========  ==========  ==========

Every worst hold is a launch against ``pclk``, and every worst setup one
against ``clk``. The report takes the same SDC, SPEF and corners as
sign-off, whose slack check judged these paths with all the others and
passed.

Capture through the chains has not been simulated, and the project has no
test patterns. The SRAMs are not on the chains, and their test pins are tied
inside ``rtl/ihp/rf_sram.sv`` on every instance, so none reaches a port.

.. table:: SRAM test and unused pins, on each of the eight instances

   ==================================================  =======  ============================================
   Pins                                                Tied to  Reason
   ==================================================  =======  ============================================
   ``A_BIST_EN``, ``B_BIST_EN``                        0        BIST multiplexer off
   every other ``A_BIST_*`` and ``B_BIST_*`` pin       0        no BIST (clocks, enables, address, data, mask)
   ``A_DLY``, ``B_DLY``                                1        required by the kit (internal timing setting)
   ``A_REN``, ``B_WEN``                                0        port A only writes, port B only reads
   ``A_BM[31:0]``                                      all 1    full-word writes
   ``B_DIN[31:0]``, ``B_BM[31:0]``                     0        port B never writes
   ``A_DOUT[31:0]``                                    open     port A never reads
   ==================================================  =======  ============================================

A memory test therefore has to run through the control word. Loads write all
four copies of a register and stores read its s copy, while the a, b and c
copies are seen only through FMA results, as in the bench's clear run.

Spare cells
-----------

The base layers hold 64 clusters of spare cells for a fix in the metal and
via layers alone, 1,088 cells in all since release 1.1 (doc/plan.rst, Spare
cells). Each
cluster has two ``sg13g2_sdfrbpq_1`` and one each of ``nand2_1``,
``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``,
``inv_1``, ``inv_4``, ``buf_4`` and ``buf_8``, with four ``sg13g2_tielo``
holding every input low. The outputs are open, and the flip-flops' clock,
reset, data and scan pins are tied, so the spares draw only leakage and are
no clock sinks. On release 1.2's layout every register has a complete
cluster within 140.6 um (bound 150 um, ``tests/spare_distance.py``, runs 028
and 034). A fix takes a spare, cuts its tie connection and wires it in. The
names follow ``spare_NNN_CELL_K`` for cluster NNN, and ``spare_NNN_tielo_K``
for its ties.

Release 1.3 used 14 spares of ``spare_014`` and ``spare_062``. Its three
flip-flops now carry register names, and the eleven gates and the port
buffer keep their ``spare_`` names. ``views/spares_1.3.csv`` lists the 1,074
spares that the shipped part leaves unused, each with its cell and origin in
um, written from the patched database by ``flow/spare_list.py``, and
sign-off's rebuilt check holds it to the layout. ``views/spares.csv`` is
release 1.2's list. The two used clusters were the only complete ones within
reach of the APB block, so 75 APB registers now lie beyond 150 um of a
complete cluster (worst 228.4 um, ``apb_regs.bus_address[0]``, run 034). A
further fix there has to use the leftover cells of the two clusters or route
farther (doc/releases.rst, Open and not covered).

Rebuilding the layout
---------------------

From release 1.2 on, a commit rebuilds its signed-off layout byte for byte
(release 1.1's does not, doc/releases.rst, Release 1.1), and from release
1.3.1 on a shallow clone is enough. ``views/layout_checksum.txt`` holds the
MD5 sum of each stage's result of the layout, from the synthesized netlist
through every stage's database to the routed DEF and the GDS, which is
written without timestamps. Its header names the generator
(``flow/layout_checksum.py``, run by ``make views``), the stages' thread
counts and the versions of OpenROAD, Yosys and KLayout; it holds no date,
path or host name. Sign-off's rebuilt check compares the file that a build
writes with the committed one, so every full sign-off of a checkout fails
when the rebuilt layout parts from it. The thread counts are fixed in
``flow/settings.mk`` (4 a stage, 8 for global route, detailed route and the
routed ECO), and neither the environment, make's command line, ``make -j``
nor ``SIGNOFF_THREADS`` changes them. On the checkout of release 2.0 the
file is that of the 160 MHz layout; release 1.3's masks are rebuilt from
commit 030bdb9. A tool or kit update that changes the layout makes a new
release, and the files are never generated again to let a rebuild pass.

What the views leave out
------------------------

* LVS and DRC treat the SRAMs as the kit's black boxes, and nothing inside
  them was checked. The release runs' DRC (runs 028, 033 and 035) left out
  the kit's extra rules, which sign-off skips for a release of over 10,000
  cells. All 862 rules gave 0 markers on release 1.0 (run 020), on release
  1.2 (run 031) and on the GDS of release 1.3's masks, beside run 035.
* The block carries no metal fill, and the density rules were not run. The
  chip's fill covers the block, and its capacitance is in none of the SPEF
  files.
* The SPEF files come from the platform's nominal extraction rules, scaled
  by 1.12 at slow and 0.88 at fast. Timing, power and IR drop rest on the
  kit's SRAM models. The fast SRAM view is characterized at -55 C and is
  paired with the cells' -40 C. The SRAMs' 55.7 mW (run 028), and their
  share of the IR drop, come from their Liberty.
* Power and IR drop come from one workload run without cell delays, so
  glitch power is not counted, and no dynamic drop was analyzed.
* The Liberty views model the ports only. Their arcs start at a pin with no
  input transition and end at an unloaded pin, without the SDC's driving
  cells and loads, so the chip's own drivers and loads come on top. Paths
  inside the block and the crossings between ``clk`` and ``pclk`` are signed
  off at block level.
* Sign-off's equivalence covers ``scan_en`` and ``test_mode`` at 0 only, and
  the ``scan_out`` ports are covered by the shift check alone.
