Diopside integration
====================

Diopside is delivered as a flat hard block of 3417.12 x 854.28 um with eight
RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs inside. The memory controller sits
below it, the link block above it, and the sequencer, APB master and test
controller to its west. The east edge has no pins. This document describes
the release layout, which ``make signoff`` built in run 017 (commit 7e4e56a).
Release 1.0 is commit ee1722a, which adds the sign-off record of that layout
and changes no flow file. Its release sign-off, run 018 (``make signoff``
with ``--release`` at ee1722a, on the same layout), gave SIGNOFF PASS with
the release bars applied, and run 019 gave the same from a clean checkout of
ee1722a with a byte-identical layout. The power, IR drop and shift slack
come from run 018 and every other figure from the layout of run 017, and
each table says where. Ports, cycles and registers are specified in doc/interface.rst and are
not repeated here.

Abstract
--------

.. table:: Outline and layers (run 017, commit 7e4e56a, from final.odb, final.gds and the LEF view)

   ========================  ====================================================
   Item                      Value
   ========================  ====================================================
   Size and origin           3417.12 x 854.28 um (2,919,177 um2), origin lower left
   Core                      (30.24, 30.24) to (3386.88, 824.04) um
   Signal routing            Metal2 to Metal5 (0.69, 1.09, 0.33 and 0.67 m of wire),
                             Metal1 only inside cells and at their pins
   Supply grid               Metal1 rails, Metal5 straps over the SRAMs, TopMetal1
   Blocked in the abstract   Metal1 to TopMetal1, x 0 to 3386.88 um, full height
   Free for the chip         TopMetal2 over the whole block (no shape in the GDS)
   ========================  ====================================================

The 30.24 um strip along the east edge holds no metal, so the abstract leaves
it open. The supply pins are the TopMetal1 stripes, each the full height of
the block and 2.2 um wide, with VSS and VDD alternating every 37.8 um.

.. table:: Supply pins on TopMetal1 (run 017, commit 7e4e56a, from final.odb)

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

Sign-off sets no feed points of its own (``signoff/diopside.toml`` has no
``power.sources``), so its IR check feeds each net over all of its TopMetal1
pin shapes as ideal supplies. The load is the power of the testbench's
workload run on the routed netlist at the typical corner (1.2 V, 25 C).

.. table:: Static drop at the workload (run 018, commit ee1722a, sign-off's power and ir checks)

   ========================  ========================================  ========================================
   Item                      VDD                                       VSS
   ========================  ========================================  ========================================
   Worst drop in the block   1.89 mV (0.157%)                          1.53 mV (0.128%)
   Where                     ``clkbuf_leaf_9_clk`` at (1716.9, 193.2)  ``clkbuf_leaf_9_clk`` at (1716.9, 196.3)
   Limit per rail            36 mV (3%)                                36 mV (3%)
   Left for the chip's grid  34.11 mV (2.84%)                          34.47 mV (2.87%)
   ========================  ========================================  ========================================

In run 018 the block draws 125.5 mW on the workload, of which the SRAMs take
55.7 mW, or about 105 mA per rail at 1.2 V. The drop of the chip's grid adds
to the block's, so the chip keeps its own within the last row. Note that the
block's figure holds every TopMetal1 stripe at the supply over its whole
length. The drop along the stripes between the chip's TopMetal2 straps, and in
the TopVia2 arrays, therefore falls in the chip's share, and the straps should
be close enough to keep the stripes nearly equipotential. The drop is static,
from activity without glitches, and current density was not checked.

Clocks
------

``clk`` (140 MHz, 7.14 ns) and ``pclk`` (50 MHz, 20 ns) enter on the west edge
at y = 434.28 and 436.38 um. They are asynchronous to each other, and every
crossing inside the block ends in a synchronizer or a handshake. ``clk``
drives 5,625 sinks, 16 of them the SRAM clock pins, and ``pclk`` drives 59.

.. table:: Clock insertion delay in ns (run 017, commit 7e4e56a)

   ====================  ==========  ===============  ==========  ===============
   Corner                ``clk``     ``clk``, late    ``pclk``    ``pclk``, late
                         mean        min to max       mean        min to max
   ====================  ==========  ===============  ==========  ===============
   slow (1.08 V, 125 C)  3.330       3.163 to 3.647   0.592       0.618 to 0.624
   typ (1.20 V, 25 C)    2.051       1.938 to 2.235   0.371       0.387 to 0.392
   fast (1.32 V, -40 C)  1.338       1.257 to 1.453   0.247       0.257 to 0.261
   ====================  ==========  ===============  ==========  ===============

The means are taken at the registers, each midway between the early and late
arrival, and the late ranges cover every sink and include the 5% late derate.
The slow and fast ``clk`` ranges come from the run's
``final_*_clock_spread.rpt``. We read the rest in a separate timing session on
the same database, SDC and SPEF, which reproduced those two reports exactly.
It takes the means with the procedure that the SDC loads from sign-off, which
gives run 018's sign-off ``clock_arrival`` figures exactly, and the ranges
with the flow's spread report. All figures count from the edge at the input of
the SDC's driving cell (``sg13g2_buf_2``), which takes 0.78 to 0.86 ns at
slow, 0.47 to 0.52 ns at typ and 0.29 to 0.32 ns at fast to reach the pin, a
load of 0.340 pF at slow. The Liberty views count from the pin itself, with no
input transition and no derate, so their ``min_clock_tree_path`` and
``max_clock_tree_path`` for ``clk`` at slow are lower, 2.127 and 2.587 ns. The
SRAM clock pins are the earliest sinks on purpose (3.163 to 3.264 ns at slow),
since an early SRAM clock helps the read path.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The SDC hangs each input and output delay
on the register whose clock arrives nearest the mean (sign-off's
``at_mean_arrival``). The chip's clock tree should therefore balance the
neighbors' registers to the block's, taking the insertion delays above at the
``clk`` pin. Each side then has its own budget, and the setup uncertainty of
0.21 ns comes off the block's side.

.. table:: Budget outside the block and worst slack inside, in ns (run 017, commit 7e4e56a, separate session)

   ========================================================  ======  ===========  ==========  ==========
   Ports                                                     Budget  Setup, slow  Hold, slow  Hold, fast
   ========================================================  ======  ===========  ==========  ==========
   ``mem_rdata``, ``mem_rcheck`` in                          2.5     2.296        0.264       0.070
   ``mem_wdata``, ``mem_wcheck``, ``mem_wstrb`` out          2.5     3.576        0.379       0.134
   ``tor_rx_data``, ``tor_rx_valid`` in                      2.9     1.047        0.189       0.048
   ``tor_tx_ready`` in                                       2.9     0.224        0.606       0.210
   ``tor_tx_data``, ``tor_tx_valid``, ``tor_rx_ready`` out   2.9     2.698        0.499       0.176
   ``seq_cw`` in                                             3.6     1.459        0.328       0.079
   ``seq_flags`` out                                         3.6     2.303        0.378       0.131
   ``apb_*`` in, ``pclk``                                    8.0     11.226       0.238       0.069
   ``apb_*`` out, ``pclk``                                   8.0     11.024       0.414       0.141
   ========================================================  ======  ===========  ==========  ==========

The budget is the maximum external delay, and the minimum is 0 on every port.
The scan ports take the memory port's 2.5 ns in functional mode. ``rst_n`` and
``presetn`` have no budget, since their release is synchronized inside.

Take the worst memory input at slow, ``mem_rdata[19]``. The reference
register's clock arrives 3.565 ns after the edge (late), so the controller's
2.5 ns end at 6.065 ns. The SDC's driving cell (0.071 ns), a hold delay cell
(1.024 ns) and the input buffer (0.355 ns) take the bit on to
``mem_port.read_data[19]_reg``, which it reaches at 7.514 ns. The next edge
arrives there at 10.347 ns, and less 0.21 ns of uncertainty and 0.327 ns of
setup the bit is required at 9.810 ns, which leaves 2.296 ns. Seen from the
controller, its registers clocked with the block's have 2.5 ns at slow for
clock-to-output and wire, and their outputs must not change before that same
edge, since the block has only 0.070 ns of hold margin at fast.

Take the worst link output at slow, ``tor_tx_data[9]``. Its register is
clocked at 3.544 ns, and clock-to-output (0.880 ns) and the port buffer
(0.471 ns) put the bit on the pin at 4.897 ns, 1.33 ns after the block's
registers took the edge. The next edge at the reference register is at
10.705 ns, and less 0.21 ns and the link's 2.9 ns the bit is required at the
pin at 7.595 ns, which leaves 2.698 ns. Seen from the link block, it has
2.9 ns from the pin to the setup of its own register, and the bit holds for
at least 0.176 ns after the edge at fast.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB block. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
clock, so neither release needs to be timed to a clock edge. At power-up we
hold both low with both clocks running, as the testbench does for eight
cycles, and release them together.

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
     - After the synchronizer's two ``clk`` edges the register file is
       cleared, one address a cycle for 256 cycles, and READY rises when
       that is done. Words on ``seq_cw`` before READY are no-ops.
       ``tor_rx_ready`` rises at the first edge after the synchronizer, but
       the bench keeps the link quiet until READY, so the link block should
       wait for it too.
   * - ``presetn``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. MODE returns
       to its reset value (ECC_CORRECT 1) in both clocks, and loads use it
       from a few cycles after ``presetn`` falls. The core keeps running.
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

.. table:: South edge, memory controller, Metal2 at y = 0.5 um (run 017, commit 7e4e56a)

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

.. table:: North edge, link block, Metal2 at y = 853.78 um (run 017, commit 7e4e56a)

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

.. table:: West edge, sequencer, APB and test, Metal3 at x = 0.5 um (run 017, commit 7e4e56a)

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
are 16 bits wide or less, so ``apb_pwdata[31:5]`` are not read and twelve of
the bits ``apb_prdata[31:16]`` are always 0.

The full lists follow as ``flow/pin_order.py`` writes them from the final
database, with the center of each pin shape in um.

.. csv-table:: South edge
   :file: ../views/pins_south.csv
   :header-rows: 2

.. csv-table:: North edge
   :file: ../views/pins_north.csv
   :header-rows: 2

.. csv-table:: West edge
   :file: ../views/pins_west.csv
   :header-rows: 2

Test
----

Every flip-flop is on one of nine scan chains, and no chain ends on the first
stage of a synchronizer. In run 017 ``tests/scan_shift.sh`` traced the chains
of the routed database and shifted two patterns through each, and every chain
passed. None of them inverts. The ``scan_en`` tree is kept out of repair
during global placement and is built after it, so ``scan_en`` reaches its
deepest flip-flops through 13 buffers in series. Both SDCs hold ``scan_en`` by
case analysis, so that tree is not timed. With the case analysis lifted, a
separate timing session on the run's database and SPEF gives 5.10 ns at slow
to the last scan enable pin, and the tester must leave at least that long
between a change of ``scan_en`` and the next clock edge.

.. table:: Scan chains (run 017, commit 7e4e56a, tests/scan_shift.sh)

   ==========  ========  ===============
   Chains      Clock     Flip-flops each
   ==========  ========  ===============
   0 to 6      ``clk``   701
   7           ``clk``   702
   8           ``pclk``  59
   ==========  ========  ===============

To shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` at 1 and
run ``clk`` and ``pclk`` together at 40 ns. Drive ``scan_in`` after the rising
edge and sample ``scan_out`` before the next one, since the shift mode's SDC
gives each side 10 ns. Bit n of a pattern leaves its chain in shift cycle n
plus the chain's length, so a full load takes 702 cycles, or 28.08 us, and
the shorter chains take filler bits first. The clock gates take ``scan_en``
as their test enable, so every gated clock runs during shift. Shift mode met
setup and recovery with 3.940 ns at slow and hold with 0.031 ns at fast in
run 018's sign-off (commit ee1722a). In functional operation both test pins
must be 0.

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

What the views leave out
------------------------

* LVS and DRC treat the SRAMs as the kit's black boxes, and nothing inside
  them was checked. Run 018's DRC left out the kit's extra rules, which
  sign-off skips for a release of over 10,000 cells, and run 020 ran all
  862 rules on the same layout with 0 markers.
* The block carries no metal fill, and the density rules were not run. The
  chip's fill covers the block, and its capacitance is in none of the SPEF
  files.
* The SPEF files come from the platform's nominal extraction rules, scaled
  by 1.12 at slow and 0.88 at fast. Timing, power and IR drop rest on the
  kit's SRAM models. The fast SRAM
  view is characterized at -55 C and is paired with the cells' -40 C. The
  SRAMs' 55.7 mW (run 018), and their share of the IR drop, come from their
  Liberty.
* Power and IR drop come from one workload run without cell delays, so
  glitch power is not counted, and no dynamic drop was analyzed.
* The Liberty views model the ports only. Their arcs start at a pin with no
  input transition and end at an unloaded pin, without the SDC's driving
  cells and loads, so the chip's own drivers and loads come on top. Paths
  inside the block and the crossings between ``clk`` and ``pclk`` are signed
  off at block level.
* Sign-off's equivalence covers ``scan_en`` and ``test_mode`` at 0 only, and
  the ``scan_out`` ports are covered by the shift check alone.
