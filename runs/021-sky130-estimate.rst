021 sky130 reference: timing estimate with buffered high-fanout nets
=====================================================================

The sky130hd reference of Diopside is synthesized only, and ``make
timing_sky130`` gives our own timing estimate of its netlist at 85 MHz at the
slow corner (ss, 100 C, 1.60 V) with ideal clocks and no wires. In run 010 that
estimate reported a setup WNS of -11.37 ns, all of it on the 443 recovery
checks of the core reset net, while every data path met with 4.17 ns to spare.
Read on its own, the figure looks like a miss of the reference. This run buffers
the high-fanout nets before timing them, as a layout would, and reports data
paths and reset checks separately.

The run was made at d920f51 with this change (``flow/sta_sky130.tcl`` and the
``timing_sky130`` rule) left uncommitted in the work tree. The netlist
``build/diopside_sky130/synth.v`` was current, so ``make synth_sky130`` had
nothing to do, and the file kept its SHA-256 (a0902c18...) through the run.
The command was:

::

    make THREADS=4 timing_sky130     # 58 s, 78 s on a busy machine

Cause
-----

Synthesis builds no buffer tree on a reset. The core reset leaves its
synchronizer through the ``test_mode`` bypass on a single ``nand2_1``, which
drives ``apb_regs.rst_core_n`` and its 443 reset pins. In run 010 that net had
1.44 pF on it and a slew of 20 ns, and the library's recovery time at that slew
ate the rest of the period (``reports/sta_sky130_setup.rpt`` of run 010):

::

       443    1.440   20.002   14.982   15.715 ^ _26110_/Y (sky130_fd_sc_hd__nand2_1)
                           -7.203    4.347   library recovery time
                                   -11.368   slack (VIOLATED)

Fix
---

The standalone ``sta`` has no repair, so the estimate now runs in an OpenROAD
session of its own. It reads the sky130hd platform LEFs of OpenROAD-flow-scripts,
the SRAM's LEF from the kit, both Liberty files and the netlist, stops on any instance
without a library cell, and reads ``flow/diopside_sky130.sdc`` unchanged. The
reference SDC sets no fanout limit, so the session applies the IHP flow's
``MAX_FANOUT`` of 8. The limit is set in the session and written nowhere.
The session times the netlist once as synthesized. That first pass gives run
010's figures to the picosecond. It then makes a square floorplan at 50%
utilization, places it globally (IO pins left out), runs ``repair_design`` and
times it again.

No parasitics are estimated at any point. The placement only tells repair which
loads lie near one another, and every net is timed on pin capacitance alone,
as before. We checked this by writing the buffered netlist from the same
session into a scratch folder and timing it in the standalone ``sta`` with run
010's script. It gave the same figures (setup 3.513 ns, hold 0.039 ns,
asynchronous 7.912 ns, into the SRAM 8.401 ns).

Two exceptions were needed. On a trial floorplan repair chose
``clkdlybuf4s15_1``, a clock delay cell, as its smallest buffer, at about
0.5 ns a stage. That left 5.47 ns of recovery slack and 2.68 ns on the data
paths, so delay cells are now kept out of repair. The SRAM's address and mask pins allow a transition of
0.04 ns, which is the edge of its tables. Repair stopped on the first such net
with ``RSZ-0090`` (best achievable 0.043 ns), so the 56 nets on those pins are
left as synthesized. Repair's warning that no parasitics were estimated
(``EST-0027``) is silenced, and the rule's log check still fails on any other
warning.

Buffering
---------

Repair added 1,794 buffers (1,730 ``buf_1`` and 64 ``clkbuf_1``, 6,734 um2 or
2.8% of the logic area) and resized no cell. With no wire load the smallest
buffer meets every slew limit. The buffers exist only in the estimate session,
so the per-unit cell counts of ``cells_by_unit.txt`` stay those of the
synthesized netlist. Of the 1,370 nets buffered, 1,306 were over the fanout
limit (1,238 with 9 to 16 loads, 67 with 17 to 64, and the core reset with
443), and 64 were buffered for slew alone. ``reports/sta_sky130_buffering.rpt``
lists every net by its driver before buffering, with its loads, buffers and
depth.

.. list-table:: Reset nets
   :header-rows: 1

   * - Net (driver)
     - Loads
     - Buffers
     - Depth
     - Recovery, before / after
     - Removal, before / after
   * - ``apb_regs.rst_core_n`` (``_26110_/Y``)
     - 443
     - 81
     - 7
     - -11.368 / 7.912 ns
     - 8.608 / 0.266 ns
   * - ``apb_regs.rst_apb_n`` (``_25958_/Y``)
     - 28
     - 5
     - 5
     - 10.109 / 10.844 ns
     - 0.513 / 0.267 ns
   * - ``rst_n``, ``presetn`` (ports)
     - 3 each
     - 0
     - 0
     - 12.128 / 12.128 ns
     - no check (false path)

Repair splits a net along the placement, so the deepest core reset pins sit
behind seven ``buf_1`` in series, where a balanced tree of fanout 8 would need
three levels. The worst recovery path (``reports/sta_sky130_recovery.rpt``)
ends:

::

         8    0.026    0.498    0.566    3.918 ^ fanout1233/X (sky130_fd_sc_hd__buf_1)
                            0.280   11.830   library recovery time
                                     7.912   slack (MET)

Results
-------

.. list-table:: Before (run 010) and after buffering (run 021)
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 021
   * - Setup WNS, TNS, failing endpoints
     - -11.368 ns, -4,777.7 ns, 443
     - 3.513 ns, 0, 0
   * - Worst data path setup (``clk``)
     - 4.173 ns
     - 3.513 ns
   * - Flip-flop to flip-flop
     - 4.651 ns
     - 3.513 ns
   * - ``pclk``
     - 10.425 ns
     - 10.425 ns
   * - From the SRAM, into the SRAM
     - 5.038 ns, 9.217 ns
     - 5.038 ns, 8.401 ns
   * - Worst reset recovery
     - -11.368 ns (443 of 475 failing)
     - 7.912 ns (0 failing)
   * - Worst reset removal
     - 0.513 ns (first pass of this run)
     - 0.266 ns
   * - Hold
     - 0.039 ns
     - 0.039 ns
   * - Slew, capacitance, fanout violations
     - 590, 2, 0 (no limit set)
     - 128, 0, 3 over 8
   * - Buffers
     - none
     - 1,794

The data paths lose 0.66 ns. The worst one now runs through fanout buffers that
a ``buf_12`` from synthesis drives, and each ``buf_1`` carries eight loads with
no timing repair to size it up:

::

         3    0.016    0.057    0.203    2.176 ^ _30102_/X (sky130_fd_sc_hd__buf_12)
         8    0.052    0.974    0.823    2.999 ^ fanout411/X (sky130_fd_sc_hd__buf_1)
         3    0.020    0.080    0.469    3.467 ^ _30683_/X (sky130_fd_sc_hd__buf_12)
         8    0.060    1.114    0.938    4.405 ^ fanout374/X (sky130_fd_sc_hd__buf_1)

The core reset's removal margin falls from 8.6 ns to 0.27 ns because the reset
now arrives early. Hold is unchanged, since its worst path comes from
``apb_paddr[0]`` and holds no buffer. The 128 slew violations left are all on
SRAM address pins, as in run 010 (worst 0.603 ns against 0.04 ns). Three nets
of fanout 10 stay two over the limit (``_25812_/X``, ``_47426_/X`` and
``_48338_/X``). The ten loads of each lie within 10 um of one another, and a
second ``repair_design`` pass in a scratch session left them as they were.

What the estimate leaves out
----------------------------

The estimate still has no wires, so there is no wire capacitance or resistance
on any net. The placement is global only, is not legalized, and does not enter
the timing. Clocks are ideal, so there is no skew or insertion delay. The core
reset's removal margin of 0.27 ns is the figure most exposed to the clock tree
that a layout would add. The new buffers are not sized by timing repair, which
makes the data paths somewhat pessimistic, and the missing wires make them
optimistic. The SRAM is timed on its only view, typical at 1.8 V and 25 C, with
the SDC's extra derate, so every figure through the SRAM is an estimate.

Checks seen to fail
-------------------

``make timing_sky130`` stopped, as it should, on each bad input. The copies
were placed in scratch build folders with the stamp and statistics of the
current build, so nothing was synthesized again.

* A netlist copy with one cell of an unknown type, and one with a ``$_NAND_``
  cell. ``cells_by_unit.py`` stops on either (1 instance no library holds).
  Run directly, the timing session stops at linking (``ORD-2013``, no LEF
  master).
* A netlist copy with one instance of ``sky130_fd_sc_hd__fill_1``, which has a
  LEF master but no Liberty cell. Linking passes, and the session's own check
  stops (1 instance without a library cell).
* A netlist copy with ``apb_pslverr`` renamed. The SDC line matched no port
  (``[WARNING STA-0366]``) and the rule's log check failed the target.
* A Liberty path and a LEF path that do not exist, each given to the session
  directly. Both stop it with an error.

Not checked
-----------

Neither ``make signoff-sky130`` nor ``make signoff-own`` was run again. The
estimate has no sign-off counterpart, since the reference has no layout.
