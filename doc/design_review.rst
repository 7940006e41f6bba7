Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, who worked concrete cases through it and reported only the faults that they
could show. The plan was then fixed, and this table keeps the result.

R13 and R14 were found in a second reading of the fixed plan. Tests named
``test=...`` are runs of the testbench, and a status stays open until the named
test or run has passed in full. Commit hashes name the state that was run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - With every torus port registered, a registered ``tor_tx_ready`` loses
       or repeats a word, or sends only every other cycle. On receive, a ready
       from "not full" at depth 16 first falls in cycle 18, after 18 words.
     - serious
     - ``tor_tx_ready`` is the one unregistered input and drives the send
       register load and the queue pop. ``tor_rx_ready`` is loaded from
       occupancy, input register and crossing word, less a pop.
     - ``test=link`` (random gaps in valid and ready, scoreboard, 1,000
       cycles of sends with no drop), ``tests/rx_depths.sh``
     - passed at b0aba64 (link run, rx_depths at 8, 16 and 24)
   * - R2
     - I0 writes r5 in both lanes, I2 writes r5 masked in lane 0, C reads r5
       at distance 14 from I0. Lane 0 took undefined SRAM data.
     - serious
     - Per lane and per read, the newest source whose address matches and
       whose write is enabled in that lane wins.
     - ``test=forward`` (distances 11 to 15, masked and unmasked, with swap),
       ``test=cond``, mutants check (the mutant without the enable term must
       be caught)
     - passed at b0aba64; the enable-term mutant, planted by hand, fails the forward run
   * - R3
     - A word at distance 5 from a write reads the old value, but the new one
       after 8 inserted no-ops, so nodes that wait differently compute
       different values.
     - serious
     - Shadow-read rule: no read of a register that one of the 11 words
       before writes. The model stops on such a read.
     - Model stop on every stream of the testbench, ``test=noops`` (random
       no-op bursts against the same run without them)
     - passed at b0aba64
   * - R4
     - A store with one strobe drives a check byte of both halves. After the
       controller merges, a one-bit difference is miscorrected into the
       masked half and a two-bit one is reported uncorrectable.
     - serious
     - ``mem_wcheck`` is valid only with both strobes set. For a partial
       write the controller reads, corrects, merges and encodes.
     - ``test=memport`` (merging memory model, one-lane stores over one- and
       two-bit differences, loads checked for data and counts)
     - passed at b0aba64
   * - R5
     - After a core reset, 9 to 17 words ran under the reset mode depending on
       the clock phase. ``presetn`` during a MODE write left mixed bits. A
       pending APB read hung and then returned cleared counts.
     - serious
     - The core's copy of MODE and its side of the handshake are cleared only
       by ``presetn`` (taken into ``clk`` as in R13). A ``pclk`` copy of the
       core reset ends a waiting access with ``apb_pslverr``.
     - ``test=resets`` (``clk`` to ``pclk`` offset swept over one ``pclk``
       period, ``presetn`` during a MODE write), ``test=apb``
     - passed at b0aba64
   * - R6
     - A one-lane store or a send of a never-written register drives SRAM
       power-up data to the ports, and unreset output registers differ from
       cycle 1, so the two netlists differ.
     - serious
     - ``rf_clear`` zeroes every address of the eight copies after each core
       reset, with READY low until done. Every output register is reset.
     - ``test=clear`` on both netlists from random and all-ones starts,
       gatesim check, four-state reset simulation
     - passed at b0aba64 (gatesim, four-state check, netlist comparison in 40 runs)
   * - R7
     - Taps 3 mm apart on a west-fed clock trunk differ by 0.6 to 1.4 ns,
       which is the whole skew window before the leaves.
     - serious
     - ``clk`` runs untapped to the middle, then a balanced tree with equal
       arms. An early SRAM offset uses only what the leaves leave and is set
       after the tree.
     - Trial clock tree on the placed database (slow-corner spread over every
       ``clk`` sink with the 16 SRAM clock pins), clocks check
     - passed: 0.512 ns at slow over 5,625 sinks with the 16 SRAM pins on the routed layout (runs/006); trunk without a non-default rule
   * - R8
     - ``RX_DEPTH`` looked like padding, and the count left out about 2,000
       SRAM ties, clock buffers and repeaters.
     - serious
     - The need is derived (two entries of skid and about four receives in
       flight, so 8 suffices). The depth is set within 8 to 24 nearest
       32,000 logic cells, with ties and buffers reported apart.
     - Per-unit cell report of the first synthesis, ``tests/rx_depths.sh`` at
       the chosen depth
     - done: 26,020 logic cells at depth 16, so ``RX_DEPTH`` is 24 (27,401)
   * - R9
     - The SRAM inputs need 1.0 to 1.07 ns of hold at the slow corner, not
       0.85 ns.
     - minor
     - Hold repair budgeted per pin, ``A_BM`` tied high, delay cells after the
       branch to each copy so that the bypass does not carry them.
     - Post-CTS hold report on every SRAM input at slow and fast, with the
       hold-cell count
     - passed: SRAM input hold 0.177 ns slow and 0.057 ns fast after the tree, 35 to 47 delay stages per SRAM after the branch (runs/004); sign-off hold positive (runs/006)
   * - R10
     - 4,800 scan flip-flops take 300,000 um2, which left under 6 um2 for
       each other cell.
     - minor
     - About 600,000 um2 of cells and a core of about 2.63 mm2, with the
       outline sized from the placed netlist with scan flip-flops and ties.
     - Utilization of the first floorplan with scan flip-flops in place
     - done: 51.9% on the first floorplan (die 3417.12 x 854.28 um)
   * - R11
     - A 4:1 core with equal margins gives a 3.92:1 die.
     - minor
     - The die is 4:1 and the core lies inside it with equal margins.
     - CI floorplan check on the die
     - passed: die 4.000:1, margins 30.24 um (flow/check_floorplan.py)
   * - R12
     - N complex multiply-adds over 2N issue cycles plus 15 cycles of drain
       give 0.496 at N = 1,000, below 0.5.
     - minor
     - The figure counts checked results over the issue window of the steady
       loop, and the run prints that window.
     - ``test=workload``, goals check
     - passed at b0aba64: 0.500 over cycles 496 to 2511
   * - R13
     - ``rst_n`` falling just before a ``pclk`` edge can hang an APB read
       that waits on the core, or complete it without ``apb_pslverr``.
       ``presetn`` clears the core's mode flip-flops at any point of a ``clk``
       cycle.
     - serious
     - The other domain's reset is caught in a flop that it sets
       asynchronously, passed through a two-flop synchronizer in the
       receiving clock and used as a synchronous clear or abort.
     - ``test=resets`` (APB read started 0 to 3 ``pclk`` cycles before
       ``rst_n`` falls, ``presetn`` during a MODE write), crossings check
     - passed at b0aba64 (resets run, crossings check)
   * - R14
     - A one-bit receive flag meaning "at least four words" strands a
       one-word message, and one meaning "at least one" lets the sequencer
       pop an empty buffer.
     - serious
     - A flag in one cycle grants one receive in the next, and outstanding
       grants are subtracted from the occupancy until used or lapsed. The
       send flag works the same way (doc/interface.rst).
     - ``test=link`` (a lone one-word message is granted and received,
       receives on grants at full rate)
     - passed at b0aba64

Release 1.1
-----------

Release 1.1 was read as the chip team that takes the block into a chip, and
five faults stood in the way (rows 1.1-1 to 1.1-5). R15 to R19 are the
findings of the review of the job of mending them, which was given with the
requirements, the plan and the released project to one reviewer with no part
in it. Each was fixed before the release layout was built.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1.1-1
     - The 1.0 layout holds no spare cells, so any logic fix after tape-out
       needs a new set of every mask.
     - serious
     - Clusters of two scan flip-flops and eleven gates, inputs tied low,
       added after global placement so that every register has a complete
       cluster within 150 um (doc/plan.rst, Spare cells). The list is
       generated into ``views/spares.csv``.
     - ``tests/spare_distance.py`` in ``make signoff`` (failed on the 1.0
       layout, which has no spares), sign-off's ``rebuilt`` on
       ``views/spares.csv``
     - passed (run 028): 64 clusters, worst register 140.6 um from a complete cluster; ``rebuilt`` passes
   * - 1.1-2
     - The ``clk`` pin's net ran 1.56 mm to the tree's root with nothing on
       it, a load of 0.340 pF, so the block's insertion delay depended on
       the chip's clock driver.
     - serious
     - A ``sg13g2_buf_16`` at each clock pin in the core's first sites: a new
       one before the ``clk`` trunk, and the ``pclk`` tree's single root moved
       to its pin.
     - ``tests/clock_pins.tcl`` in ``make signoff`` against the 1.0 layout's
       figures (runs 023 and 028), ``tests/check_skew.py``
     - passed (run 028): pin loads 0.021 and 0.022 pF at slow; ``clk`` from the pin +0.074 and +0.054 ns against the buffer's 0.100 ns; skew 0.462 ns. Failed first on ``pclk`` (run 024)
   * - 1.1-3
     - Both SDCs held ``scan_en`` by case analysis, so no sign-off check
       timed its tree, and its settle time came from a separate session.
     - serious
     - The shift SDC times ``scan_en`` as an input against each clock with
       the shift budget. A delay line behind its port buffer mends the hold
       on cross-clock launches (run 022).
     - sign-off's slack check in shift at every corner (runs 022 and 028)
     - passed (run 028): worst ``scan_en`` hold +0.386 ns at fast, setup +21.518 ns at slow
   * - 1.1-4
     - The grid's current density was not checked, and sign-off judges only
       the static drop.
     - minor
     - An own check of the IR check's segment and via currents against the
       technology LEF's DC limits, per layer and via layer.
     - ``tests/current_density.py`` in ``make signoff`` (failed on a planted
       lower Metal1 limit)
     - passed (run 028): worst ratio 0.258, a VSS Metal1 cell pin; rails 0.193, vias 0.048
   * - 1.1-5
     - The reference's timing estimate read -11.37 ns, all on recovery
       checks of an unbuffered core reset net, which reads as a miss of the
       reference.
     - minor
     - The estimate buffers high-fanout nets to a fanout of 8 in an OpenROAD
       session of its own, and reports data paths and reset recovery apart.
     - ``make timing_sky130`` (run 021)
     - passed: data paths +3.513 ns, recovery +7.912 ns, removal +0.266 ns
   * - R15
     - With ``scan_en`` free in shift, capture is live, and in test mode both
       resets bypass their synchronizers, while the reset crossings named no
       modes.
     - serious
     - The reset entries under ``[[crossing]]`` name ``func``, and shift has
       an entry of its own for each bypassed reset, with its reason.
     - sign-off's crossings check in both modes (runs 022 and 028)
     - passed (run 028): crossings 13 of 13 in both modes
   * - R16
     - ``scan_en`` loads chains and clock gates in both domains, so a delay
       against one clock makes its other loads a crossing, judged by the
       7.14 ns bound below the 10 ns budget.
     - serious
     - A delay against each clock (``-add_delay``), and the shift SDC's
       clock-to-clock bounds limited to paths between registers. Run 022
       showed that the launches against ``pclk`` then miss hold at the
       ``clk`` registers by up to 1.34 ns, which the delay line mends.
     - sign-off's slack check in shift, setup and hold at the scan enable
       pins of both domains and the clock-gate test enables (run 028)
     - passed (run 028): hold +1.335, +0.698 and +0.386 ns at slow, typ and fast; first attempt failed hold by 1.342 ns (run 022)
   * - R17
     - A dont_touch flip-flop stops the tree builder, and the stitching step
       and the CI floorplan check stop on any flip-flop off a chain.
     - serious
     - Spare gates and ties are dont_touch and spare flip-flops are free,
       clock pins tied. Every chain check passes over ``spare_*`` by name.
     - each chain check (``flow/place.tcl``, ``flow/check_floorplan.py``,
       ``tests/scan_chains.tcl``) failed on one functional flip-flop taken
       off its chain, and passes with the spares
     - passed (run 028): 5,668 flip-flops on the chains, the 128 spares on none
   * - R18
     - The 1.0 insertion delay counts the SDC's driving cell, whose 0.78 to
       0.86 ns at slow falls with the pin's load, so about 0.6 ns of new
       delay inside the block would still pass.
     - serious
     - The insertion delay from the pin, as the Liberty views state it, may
       exceed 1.0's by no more than the pin buffer's own delay, and the
       figure with the driving cell must fall.
     - ``tests/clock_pins.tcl`` and the views, old and new (run 028)
     - passed at every corner (run 028); the first layout failed on ``pclk`` (run 024)
   * - R19
     - An ideal reset net in the reference's estimate breaks sign-off's sdc
       check, whose early run reads the same SDC, and the standalone timer
       cannot buffer.
     - minor
     - The estimate buffers in an OpenROAD session of its own, and the
       committed SDC stays as it was.
     - ``make timing_sky130`` (run 021), the reference's early sign-off
     - passed (run 021)

Release 1.2
-----------

Release 1.2 makes the layout a function of its commit. Rows 1.2-1 to 1.2-4
answer the items of the release job, and R23 is the finding of the plan
review of that job. Rows 1.2-4a to 1.2-4e are the open items of the release
1.1 record, taken up on the release 1.2 layout.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1.2-1
     - Two builds of a71d24b gave two layouts (runs 026 to 028): the kit's
       ``optimize_mirroring`` mirrored one flip-flop in one build and not in
       the other, from the same placement.
     - serious
     - The step visits nets of equal length in the order of a hash table
       keyed by their addresses (run 029). ``flow/mirror.tcl`` takes the
       same greedy steps in database order and mirrors a cell only when its
       nets get strictly shorter; placement and the clock-tree stage call it
       in place of the kit's step.
     - mirroring alone on one saved placement, 6 runs (run 029); placement
       and clock-tree stages, 5 runs each from one input (run 030)
     - passed (runs 029 and 030): one outcome in six runs of the mirroring alone; placement and clock tree 5 of 5 from one input
   * - 1.2-2
     - A stage that agrees in two runs may still hold a tie. The global-route
       stage of release 1.1 wrote two databases in three runs from one input,
       with the same layout (run 029), and ``THREADS ?= 4`` took a thread
       count from the environment.
     - serious
     - Pin access points, whose user lists follow the threads, are dropped
       before the global-route, detailed-route and ECO stages write their
       databases (``flow/pin_access.tcl``). The thread counts are fixed with
       ``override ... :=`` in ``flow/settings.mk`` and enter every stage's
       input hash.
     - ``tests/repeat_stage.py`` on every stage, 4 runs each beside the
       build's own (randomization on and off, another build path, an empty
       environment); three builds from empty folders (runs 030, 032, 033)
     - passed (run 030): every stage from synthesis to the views gave one result in five runs or more from one input, and three builds from empty folders (runs 030, 032, 033) gave the same checksum at every stage
   * - 1.2-3
     - Nothing held a rebuilt layout to the signed-off one: sign-off's
       rebuilt check saw only the pin order and the spare list.
     - serious
     - ``views/layout_checksum.txt``, written by ``flow/layout_checksum.py``
       in ``make views``: the MD5 of every stage's result, the DEF and the
       GDS (written without timestamps), with the generator, thread counts
       and tool versions in its header and no date, path or host name; named
       under ``[[rebuilt]]``.
     - sign-off's rebuilt check in the release run (run 033) and in a second
       clean build (run 032)
     - passed (runs 031 to 033): rebuilt 5 of 5 in the release run; the second clean build's view equals the committed one
   * - 1.2-4a
     - The worst clock-pin slew rose to 129 ps at typical (limit 150 ps) at
       ``clkbuf_6_29_0_clk_regs``, a ``buf_8`` whose net ran 825 um over a
       493 x 163 um box to six leaf buffers, a dummy load and one register
       273 um away.
     - minor
     - The clock-tree stage sizes a branch buffer up to the next larger
       buffer when the slow corner's estimate of its net's slew exceeds
       0.12 ns (``CLOCK_BRANCH_SLEW``), before the SRAM clocks and the
       balancing read the tree. Buffers on the way to a clock gate are left
       as built: sized too, they made the SRAM capture registers the latest
       sinks at typical and fast, and the clock pin check failed (run 030).
     - sign-off's clocks check (run 033)
     - passed (run 031): worst clock-pin slew 74 ps at typical; 13 buffers sized, 28 before clock gates left as built (run 030)
   * - 1.2-4b
     - The kit's extra DRC rules were not run on the release 1.1 layout.
     - minor
     - Run once on the release layout, as run 020 did for release 1.0.
     - ``signoff run --only drc`` without the release bars (run 031)
     - passed (run 031): the main deck and all six parts of the extra rules on the release layout, 0 markers, 6,932 s
   * - 1.2-4c
     - Power fell by 2.3 mW from release 1.0 to 1.1 for a reason not found.
     - minor
     - Power by group from sign-off's power check on the same workload, for
       the release 1.0 and 1.2 layouts, with clock buffers counted by kind.
     - sign-off's power check on the 1.0 layout (run 031) and in the release
       run (run 033)
     - passed (run 031): release 1.0 and 1.2 by group in the README; the 2.3 mW lies in the clock network
   * - 1.2-4d
     - The routed ECO of run 028 touched 103 nets against the plan's fewer
       than 100.
     - minor
     - The ECO's hold repair used the 0.04 ns margin of the earlier stages on
       extracted parasitics, and added 45 buffers to a layout that met hold by
       0.016 ns. It now uses 0.01 ns (``ECO_HOLD_MARGIN``); its extraction
       read hold as sign-off did (+0.021 ns both, run 028).
     - the ECO's own count in the release run (run 033)
     - passed (run 030): 5 nets touched, 3 slew buffers, no hold buffer; first try 13 nets
   * - 1.2-4e
     - ``make correlate`` was not run on the release 1.1 layout.
     - minor
     - Run on the release 1.2 layout, beside release 1.0's figures.
     - ``make correlate`` (run 031)
     - passed (run 031): 59 of the worst 200 within 0.15 ns (release 1.0: 67), median gap -0.182 ns; not all 200, which stays open
   * - R23
     - Two matching builds cannot prove a repeatable layout, since a tie that
       remains goes either way, and ``THREADS ?= 4`` lets the environment
       change the thread count.
     - serious
     - About five runs of each stage from one saved input with address
       randomization on and off, another build path and an empty
       environment, giving one database checksum; thread counts fixed with
       ``:=`` and written with the tool versions into the checksum view's
       header.
     - the repeat runs of every stage (run 030), and a second clean build
       that reproduces the view (run 032)
     - passed (runs 030 and 032): repeat runs of every stage; run 032 reproduced the view from another clean checkout

Release 1.3
-----------

Release 1.3 adds STATUS.ECC_CORRECTED and ID 0x44500003 as a metal-only
change of release 1.2. Rows 1.3-1 to 1.3-4, R20 to R22 and R24 belong to it.
They name the paths of that release. Release 1.3.1 moved the patch scripts
from ``flow/`` to ``eco/`` and the ECO's sign-off to the level
``diopside_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1.3-1
     - Software can see that a corrected error happened only by reading the
       CORRECTED count, and a monitor that reads it must clear it or lose
       the next one.
     - minor
     - STATUS gains bit 5, ECC_CORRECTED, set by the event that counts
       CORRECTED, sticky, cleared by a write of bit 5, cleared by the core
       reset alone and left out of ERROR. ID becomes 0x44500003.
       doc/interface.rst gives both.
     - ``test=apb``, ``test=memport``, ``test=resets``; sign-off's equiv and
       rtl checks on the patched layout (runs 034 and 035)
     - passed (runs 034 and 035): bench 14 of 14, the clear race seen to fail on a copy in which the clear wins; equiv and rtl pass
   * - 1.3-2
     - The RTL, model and testbench must describe the patched part, and the
       sky130 reference must match it cycle for cycle.
     - minor
     - ``rtl/apb_regs.sv``, the model and the generated cases carry the bit
       and the new ID, and ``apb_pwdata[5]`` left the unread-input list. The
       sky130 reference is synthesized again from the same RTL.
     - sign-off's bench, coverage, mutants and gate simulation;
       ``tests/netlist_compare.sh`` between the patched IHP netlist and the
       new sky130 netlist (runs 034 and 035)
     - passed (runs 034 and 035): coverage 822 of 823 lines, mutants 30 of 30 and control 19 of 20 (the known survivor), gatesim 20 of 20; netlist compare 40 of 40 runs, ``scan_out`` aside
   * - 1.3-3
     - The patch must start from release 1.2's masks, not from a layout of
       the new RTL.
     - serious
     - make builds release 1.2 from its own commit in ``build/release-1.2``
       and patches its ``final.odb`` (R20).
     - sign-off's rebuilt check on release 1.2's checksum view and its
       frozen check against release 1.2's database, in the release run
       (run 035)
     - passed (run 035): rebuilt 6 of 6, release 1.2's view among them; frozen 12 of 12 items with 0 changes
   * - 1.3-4
     - The change must be made in the metal layers alone, on spares within
       reach, with the new registers on chains and every other net kept.
     - serious
     - ``flow/eco_patch.tcl`` maps the netlist change onto 11 spare gates and
       3 spare flip-flops of ``spare_014`` and ``spare_062``, with a port
       buffer for ``apb_pwdata[5]``. ``flow/eco_hold.py`` holds every other
       net as a special net, and the 38 changed nets are routed in Metal1 to
       Metal3. A first route left 6 markers at the pins of two spare
       inverters under Metal2 wires and on a rerouted chain net; an XNOR and
       a NOR with a tied input replaced the inverters and the pclk chain
       entry moved to a two-pin net, and the route met 0 markers (run 034).
     - sign-off's full run and every own check on the patched layout, in the
       release run (run 035)
     - passed (run 035): SIGNOFF PASS with the release bars, 32 passed; every own check passes; the kit's extra DRC rules 0 markers
   * - R20
     - A 1.3 checkout would synthesize its new RTL and lay out a new block,
       so release 1.2's checksum view fails, ``[frozen]`` has no release 1.2
       database and the spare list no longer matches.
     - serious
     - The start database is built in the same build from release 1.2's
       commit (``git archive`` into ``build/release-1.2``) and held by
       release 1.2's committed ``views/layout_checksum.txt``. The checkout's
       RTL is synthesized only for ``files.synth`` and the sky130 reference.
     - ``make signoff`` of 1.3 from a clean clone, with the rebuilt check on
       release 1.2's view (run 035)
     - passed (run 035): release 1.2 rebuilt from bd42365 gave its committed checksum view
   * - R21
     - ``[frozen] layers`` holds the layers it names, so naming the changed
       layers fails on the fix and leaves the others unjudged, and an
       incremental route moves neighbours and clock trunks.
     - serious
     - ``layers`` names Via3 and every layer above. Every net but the 38
       changed ones is a special net in the routing session, so the router
       can neither move nor reroute it, and the changed nets' wires are
       spliced into the patched DEF. ``flow/eco_hold.py check`` fails if a
       changed net had wires above Metal3. No diode is added: an antenna
       violation fails the stage.
     - sign-off's frozen check (base layers, pins, pin order, outline, Via3
       and above) on the patched layout (runs 034 and 035)
     - passed (runs 034 and 035): 0 changes in Via3 and every layer above; 38 nets rerouted in Metal1 to Metal3
   * - R22
     - Used spare flip-flops left off the chains fail the chain check and
       cannot be tested, and the spare check fails on every cluster the fix
       takes from.
     - serious
     - The three new registers join chain 5 (``clk``) and chain 8
       (``pclk``) in the same patch, with SCE from ``scan_en`` leaves behind
       the delay line. The spare check holds the 150 um reach on release
       1.2's database and reports the used clusters and the registers left
       beyond it on the patched one.
     - ``tests/scan_shift.sh`` and ``tests/spare_distance.py`` (runs 034
       and 035)
     - passed (runs 034 and 035): chains 5 and 8 hold 702 and 61; 62 of 64 clusters left complete, 75 APB registers beyond 150 um of one
   * - R24
     - Software could not tell whether STATUS bit 5 exists, since release 1.2
       and the sky130 parts already built read it as 0 while CORRECTED counts.
     - serious
     - ID changes in the same patch by one bit, to 0x44500003, and
       doc/interface.rst says from which ID the bit holds. The README says
       that the regenerated sky130 reference differs from the sky130 parts
       already built at STATUS bit 5 and ID.
     - ``test=apb`` reads the new ID and the bit on the RTL and the patched
       netlist; ``tests/netlist_compare.sh`` against the regenerated
       reference (runs 034 and 035)
     - passed (runs 034 and 035)

Release 1.3.1
-------------

Release 1.3.1 ships release 1.3's masks from a repository whose checkout
holds the frozen design, with the change as a patch applied to a copy
(doc/plan.rst, Metal-only changes). Rows 1.3.1-1 to 1.3.1-4 answer the items
of that job. Row 1.3.2-1 is a gap in the patched copy's bench found after the
release, fixed in the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1.3.1-1
     - A shallow clone of 0de50f5 cannot build release 1.3, since make takes
       its start with ``git archive bd42365`` from the history. The checkout
       no longer held the frozen RTL, model, bench and specification either,
       so release 1.2's design could be read only from the history.
     - serious
     - The checkout holds release 1.2's design again, and make builds its
       layout in ``build/diopside`` from it alone. The change is
       ``eco/diopside_eco1.patch``, applied to a copy in
       ``build/diopside_eco1/source``, with stages of its own
       (``eco/eco.mk``) and the level ``diopside_eco1``, whose ``[frozen]``
       table starts from ``build/diopside/final.odb`` of the same build and
       whose rebuilt check holds both committed checksum views.
     - ``make -j3 signoff SIGNOFF_FLAGS=--release`` in a ``git clone --depth
       1`` of release 1.3.1 (run 038)
     - passed (run 038)
   * - 1.3.1-2
     - A patch that no longer applies, or applies with fuzz or at an
       offset, would change the copy silently, at a place other than the one
       that was checked.
     - serious
     - ``eco/apply_patch.py`` applies the patch in a scratch copy with GNU
       patch ``-p1 --fuzz=0`` and fails on any reject, fuzz or offset, and
       on a patch that changes nothing, before it writes the copy file by
       file.
     - ``tests/eco_patch_stale.sh`` in ``make ci``: the committed patch
       applies, and a patch with one context line edited and a source with
       the patched lines moved both fail
     - passed (CI on 1041df7, run 036)
   * - 1.3.1-3
     - The README had grown past 500 lines with the history of every
       release, far past its short form, so the status and the open items
       were hard to find.
     - minor
     - The history, the figures of each release and the rebuild recipes
       moved to doc/releases.rst. The README keeps the status, one table of
       the shipped part's figures, the commands and the open items, one
       line each.
     - the README
     - done: 179 lines after release 1.3.1
   * - 1.3.1-4
     - ``tests/repeat_stage.py`` served only release 1.2's checkout, so the
       ECO stages had repeated only in two sessions from one input (run 034)
       and in one clean build (run 035).
     - minor
     - The tool runs the ECO stages (``eco_synth``, ``eco_patch``,
       ``eco_final``, ``eco_gds``, ``eco_parasitics``, ``eco_views``) from
       the ECO build's saved inputs, with the frozen layout's ``final.odb``
       and ``final.def``.
     - ``tests/repeat_stage.py`` on every ECO stage under every variant (run
       037)
     - passed (run 037): five runs of each ECO stage gave one result
   * - 1.3.2-1
     - The clear races of the ECO's apb run relied on a free-running
       ``pclk`` drifting against ``clk``, so their coverage was checked at
       the 140 MHz ratio only. At 6.25 ns, where 20 ns is 16/5 core
       periods, ``pclk`` takes five phases, and no race put the event in the
       clear's cycle (``-1 in 3, 0 in 0, +1 in 4``), so the run failed.
     - serious
     - Before each race's STATUS write the bench stretches one low phase of
       ``pclk`` so that the setup edge lands at the race's phase of ``clk``.
       The generator gives 16 phases with load offsets 1 to 10 at each, which
       reach the clear's cycle and both neighbours for any ``clk`` period
       from 4.5 to 20 ns, and ``race_covered`` fails unless every phase does.
     - ``tests/period_sweep.py``: design and bench of the patched copy at
       the 141 core periods from 5.00 to 12.00 ns (run 040), and
       ``ci-eco-period`` at 6.25 ns in ``make ci``
     - passed (run 040): 141 of 141 periods, each with 16 races before, in and after the clear's cycle (the old races missed a cycle at 16)

Release 2.0
-----------

The plan of the 160 MHz part (doc/plan.rst, A 160 MHz speed grade) was given,
with the requirements, the locked limits, the released project and its
160 MHz timing study, to one reviewer who had no part in it. It found no case
in which the planned RTL changes move a port's value, and the three faults
below.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R25
     - ``tor_tx_ready`` also forms the send queue's pop, which loads its read
       select, count, grant and ``tor_tx_valid``. With the queue at the store
       copies' end (x = 2,680 to 3,390 um) and the pins at 1,440 to 1,980 um
       the pop crosses 1.0 to 1.6 mm and needs about 3.15 ns against 2.96.
     - serious
     - The send registers and every register that ``tor_tx_ready`` loads sit
       at the north pins, fed by a buffer tree from the pin. Only the queue's
       entries go east, behind the full-cycle head multiplexer. The pop is a
       class of its own, with 3.50 ns (6.25 - 2.54 - 0.21).
     - the class ``input: tor_tx_ready, send register and queue pop`` of
       ``flow/classes/classify.py`` at placement and at sign-off, with its
       worst path and distance
     - measured at placement (+1.020 ns, against +0.051 ns without the
       regions), at global route (+0.688 ns over 446 um, run 043) and on the
       extracted final layout (+0.681 ns over 446 um, run 044,
       ``runs/044-classes-final.txt``); passed
   * - R26
     - The compare with release 1.3 read its netlist from a tag, but a
       release is signed off from a shallow clone, which has no tags and, once
       ``eco/`` left main, neither release 1.2's RTL nor the patch. The
       140 MHz timing had no SDC on main, and the old commits fail today's
       lock check on the bench files.
     - serious
     - Release 1.3's RTL (frozen RTL with the patch) and its 140 MHz
       constraints pair stay in ``reference/release-1.3``, read-only, with a
       README naming 030bdb9 and an MD5 list that ``tests/sources_intact.sh``
       checks in CI. doc/releases.rst says what the old commits still give.
     - the netlist compare and the 140 MHz timing in the release run from
       ``git clone --depth 1``
     - passed: both ran in ``make signoff`` of the release run from ``git
       clone --depth 1`` of c0a919f (run 045)
   * - R27
     - Port budgets count from the block's mean ``clk`` arrival, and 2.0 has
       a new synthesis, regions and tree, with the capture registers moved by
       about 0.3 ns. A chip balanced to release 1.3 sees the change at its
       interface: 30 ps later at fast takes the 12 to 29 ps of hold on
       ``seq_cw``, and about 0.16 ns earlier takes the neighbours' hold on
       ``mem_wdata`` and ``seq_flags``.
     - serious
     - The part claims the same slot and pins only. The integration notes
       give 2.0's insertion delay (mean and range) at slow and fast beside
       release 1.3's, the change, and each port group's fast hold margin.
     - the insertion delay report of both layouts at slow and fast, in
       doc/integration.rst
     - in part: doc/integration.rst gives 2.0's means beside release 1.2's,
       its ranges beside release 1.1's, and each port group's fast hold
       margin beside release 1.2's (run 044); no range was measured on
       release 1.2 or 1.3
