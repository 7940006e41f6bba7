034 Release 1.3: STATUS.ECC_CORRECTED as a metal-only patch on release 1.2
===========================================================================

The first metal-only change of the block, 2026-12-21 from 22:20, in the
working build. Release 1.2's layout came from its own commit
(``git archive bd42365`` into ``build/release-1.2``, whose own make found
every stage current and wrote ``views/layout_checksum.txt`` equal to the
committed one). The checkout's RTL was synthesized for the equivalence check
and the sky130 reference only.

The netlist change
------------------

The new synthesized netlist has three registers more
(``apb_regs.bus_write_data[5]``, ``request_data[5]``, ``status[5]``) and new
next-state logic for ``snapshot[5]`` and ``apb_prdata[1]``. Every new term
has a twin on bit 4 in release 1.2, so the patch reuses its nets:

=============================  ==========================================  ========================
Register                       Next state in release 1.2's nets            Spares
=============================  ==========================================  ========================
``bus_write_data[5]``          ``apb_pwdata[5]`` through a port buffer     flip-flop, ``buf_4``
``request_data[5]``            mux of itself and write data on ``_00120_`` flip-flop, ``mux2``
``status[5]``                  (status & (!request_data | ``_00128_``)) |  flip-flop, ``xnor2``,
                               ``net17080`` (ecc_corrected)                ``o21ai``, ``nor2``,
                                                                           ``nand2``
``snapshot[5]``                B1 of its ``a22oi`` from a mux of the       ``a21oi``, ``mux2``
                               UNCORRECTABLE term and the STATUS term
``apb_prdata[1]``              old next value OR the ID response term      ``inv_4``, ``nand2``
                               (``_00376_``, inverted)
two reset pins of the pclk     a spare inverter with its input tied low    ``inv_1``
flip-flops
=============================  ==========================================  ========================

The flip-flops take ``clknet_4_9__leaf_pclk`` (4 sinks, now 6) and
``clknet_leaf_88_clk_regs`` (4, now 5), the reset net ``net15767`` (7, now
8) and the ``scan_en`` leaves ``net18026`` and ``net18029``. Chain 8 now runs
from its hold buffer through the two pclk registers to ``bus_address[5]``,
and chain 5 from ``status[4]`` through ``status[5]`` to ``snapshot[1]``.

Routing with every other net held
---------------------------------

``flow/eco_hold.py`` wrote the patched DEF with the 42,986 unchanged nets as
special nets (584,526 shapes, each regular segment a flush special path of
its exact rectangle), and the 38 changed nets as the only regular ones. The
first route, in Metal2 and Metal3 with 64 iterations, took 18 minutes and
stopped at 6 markers::

    violation type: Short
        srcs: net:apb_regs.mode_acknowledge_sync.data_out net:apb_regs.request_data_inverted\[5\]
        bbox = (110.7800, 530.3150) - (110.9800, 530.6050) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:net14751 net:net7512
        bbox = (54.9200, 591.4250) - (55.1000, 591.4600) on Layer Metal2

Four of them lay at the pins of the two spare inverters of ``spare_014``,
which sit under held vertical Metal2 wires of their neighbours, and at the
``nand3`` beside them. Two lay on ``net7512``, the chain net that the first
plan cut to enter chain 8, whose pins stand between held wires. Allowing
Metal1 left 5. We then took the cluster's XNOR and NOR with their second
input tied low as the inverters, and entered chain 8 on the two-pin net
behind its hold buffer. The route in Metal1 to Metal3 met 0 markers from the
fourth iteration, in 3.5 minutes, with 0 antenna violations. A second
session from the same input wrote the same ``eco_routed.def``.

The patched database is read from the spliced DEF. Its first build failed
sign-off's placement check on 11,337 cells ("placed in rows"): OpenROAD
writes the channels' placement blockages as SOFT and PARTIAL, its reader
refuses that, and ``eco_hold.py`` had kept only PARTIAL, which made them
hard. ``flow/eco_final.tcl`` now makes them soft again, as in release 1.2.

Checks
------

On commit 12b37d2's build (the flow of the release), without the release
bars::

    signoff run signoff/diopside.toml --record --only size,structure,crossings,frozen,equiv,rtl,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,goals -j 8
    signoff run signoff/diopside.toml --record --only lock,design,bench,coverage,mutants,gatesim -j 6

Every check passed except goals in the first run, which had no bench to
measure ``bench_cmac_per_cycle``; the second run measured it (0.5). The
frozen check passed 12 of 12 against release 1.2's database, with
``cells_added`` 3, ``cells_removed`` 3 (the renamed flip-flops),
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 38. Equiv
proved the patched netlist against the new synthesized netlist, and rtl
against the RTL. DRC was not run in these two commands (the release run runs the main deck,
and the extra rules ran on this build during run 035).

=====================================  ==============  ==============
figure                                 release 1.2     release 1.3
                                       (run 033)       (this run)
=====================================  ==============  ==============
setup WNS, func, slow                  +0.254 ns       +0.253 ns
worst setup or recovery, shift, slow   +3.641 ns       +3.641 ns
hold WNS, fast (both modes)            +0.029 ns       +0.029 ns
clock_skew                             0.302 ns        0.302 ns
clock slew at typical                  74 ps           74 ps
power                                  123.37 mW       123.38 mW
clock / register / combinational /     16.31 / 34.94   16.31 / 34.95
SRAM power                             / 16.47 / 55.66 / 16.47 / 55.66
IR drop, worst rail                    0.127%          0.127%
placed cells                           43,834          43,834
wire                                   2,790,916 um    2,792,014 um
Metal1 wire                            0               296 um
=====================================  ==============  ==============

Own checks on the patched layout, all pass: skew 0.459 ns at slow and
0.196 ns at fast; clock pins; scan shift with chains of 701 to 702 and 61
flip-flops; strict antenna 0 markers, 4 gates accepted as before; four-state;
receive depths; current density 0.258; the sky130 estimate (data paths
+3.513 ns, reset recovery +7.146 ns). The netlist compare of the patched
netlist (``views/diopside.v``) with the new sky130 netlist failed first on
``scan_out`` alone, which the stitched chains drive in functional mode and
both synthesized netlists tie low. With ``scan_out`` left out
(``STITCHED=1``) all 40 runs passed. The spare check passes on release
1.2's database (64 complete clusters, worst register 140.6 um) and, on the
patched one, reports 62 complete clusters and 75 APB registers beyond 150 um
of a complete cluster (worst 228.4 um, ``bus_address[0]``); run plainly on
the patched database it fails, as it should.

The testbench gained the bit's directed cases and a clear race: 42 trials
that put a corrected load around a STATUS clear, judged from the edge at
which ERROR falls. A copy of ``rtl/apb_regs.sv`` in which the clear wins
failed the apb run at the trial in the clear's own cycle::

    BENCH FAIL STATUS event lost to a clear in its cycle or before, after: error: STATUS 00000100
    pslverr 0 after an event at edge 2679 and its clear at edge 2679, expected 00000120

The kit's DRC decks were not run in this run. They ran on this build during
run 035, with the extra rules (runs/035).

.. figure:: 034-patch.png

   The changed nets (Metal1 blue, Metal2 red, Metal3 green) over the cells of
   the APB corner, x 0 to 180 um and y 480 to 600 um, with ``spare_062`` on
   the left and ``spare_014`` in the middle; the long Metal3 wire from the
   west edge is ``apb_pwdata[5]``. Drawn by
   ``klayout -zz -r flow/reports/patch_picture.py -rd gds_file=build/diopside/final.gds
   -rd routed_def=build/diopside/eco_routed.def -rd png_file=runs/034-patch.png``.
