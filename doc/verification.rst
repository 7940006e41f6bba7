Diopside verification
=====================

The testbench checks the block against a Python model of the interface, cycle
by cycle, at its ports. The model (``model/diopside_model.py``) is written from
``doc/interface.rst`` alone. ``tests/gen_cases.py`` runs a program for each
test through the model and writes what goes in and what must come out into a
case file in ``tests/cases/``. The bench plays that file against the design,
so it holds no knowledge of the arithmetic itself and needs no DPI.

The checkout holds the 160 MHz part (release 2.0, level ``diopside_f160``),
with release 1.3's function: STATUS bit 5 (ECC_CORRECTED) and ID
0x44500003. The testbench ``tb/*.sv`` and the ten case files are locked for
this part. They are the bench and cases of release 1.3.2, whose clear races
hold at any core period, and ``tests/gen_cases.py`` writes the ten files
byte for byte.

Structure
---------

``tb/diopside_tb.sv`` is the top. It holds the design as ``dut`` with its
default parameters and the player ``diopside_bench`` from
``tb/diopside_bench.sv``, connected port to port. The player drives ``clk``
with the period from ``+period_ns`` (7.14 ns if absent) and ``pclk`` at 20 ns
with an offset of 3.3 ns, holds both resets low for eight cycles from time 0
and then reads the case file record by record. Sign-off passes 6.25 ns, the
``clk`` period of ``designs/diopside_f160.json``, and ``make ci`` also runs
the bench at 7.14 ns, the period of the 140 MHz part. Only the clear races
of the apb run move the phase of ``pclk`` (Clear races, below).

Inputs change 0.2 of a period after the rising edge of ``clk`` and outputs are
sampled at 0.85 of it. In every cycle the player compares

* ``seq_flags`` with the model, all bits unless the model leaves one open,
* ``tor_rx_ready`` with the model,
* ``mem_wstrb``, ``mem_wdata`` and, with both strobes or none, ``mem_wcheck``
  in the cycle the model gives, ``mem_wstrb`` = 0 in every other cycle, and
  ``mem_wdata`` and ``mem_wcheck`` held between stores,
* each word that leaves on the send port with the next one expected, so sends
  are checked in order and each once.

The first word after a reset stays on ``seq_cw`` until READY is seen, and the
program's cycle 0 is the first cycle with READY at 1. Words before it are
taken as no-ops by the design, and the link is kept quiet meanwhile, so the
model starts from the cleared state.
During a core reset the player checks that READY, both grants, TEST and ERROR
are 0 and that ``tor_rx_ready``, ``tor_tx_valid`` and ``mem_wstrb`` are 0.
During ``presetn`` it checks that ``apb_pready`` is 0.

APB transfers have a setup phase and then wait for ``apb_pready``, sampled 2 ns
before each ``pclk`` edge. The player checks the read data, ``apb_pslverr`` and
the number of wait states (exactly one for ID and MODE, at least one for the
registers kept in ``clk``). A transfer that is not answered within 100 ``pclk``
cycles fails the run.

The last line the bench prints is ``BENCH PASS`` (Verilator adds its summary
after it), or ``BENCH FAIL`` with the reason, after at most ten mismatches. The
case file sets a watchdog of about twice its length in cycles.

How expected values are made
----------------------------

The model keeps the registers in their architectural form. In each cycle it
first applies the write of the word in its cycle 15 and then runs the operand
stage of the word in its cycle 3, so a word issued in cycle n reads the
registers as written by the words up to n - 12. That is what the bypass gives,
and shadow reads come out as the interface defines them. The model stops with
an error when a program reads a register written by one of the 11 words
before, except at distance 11 in the forward run.

The FMA is computed exactly with Python integers, scaled to units of 2^-300,
and rounded once. The seed tables are computed from their formulas with exact
rational arithmetic, and the model refuses an entry that is an exact tie. The
(72,64) code, the receive buffer with its input register, the send queue and
send register, both grant formulas, the condition stacks, STATUS and the
counts all move at the cycles of the interface. A MODE write takes effect in
the model at once, so the generator places no load before the fourth ``clk``
edge after the transfer, the earliest the interface allows. The torus link on
the bench's side is part of the model too: it raises ``tor_rx_valid`` on the
cycles the case file asks for and then holds its word until it is taken.

Programs that react to grants (the link run) are built by asking the model
for the flags of the last cycle before choosing the next word, so receives
and sends are issued only on grants, as a sequencer would.

Runs
----

Each run is selected with ``+test=NAME``. ``+seed=N`` seeds the data driven on
idle ports (1 if absent), ``+cases=DIR`` reads the case files from another
folder, and ``+trace=1`` prints the ports in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - workload
     - 1,008 complex multiply-adds as pairs of FMA words, twelve pairs
       interleaved, with a store or a send of the result of 12 cycles before
       in every cycle. It prints the issue window of the loop and
       ``FIGURE cmac_per_cycle``, the complex results checked on the ports
       divided by the cycles of the window. The run fails below 0.5.
   * - arith
     - FMA on zeros of both signs, denormals, the INF class (NaN patterns
       included), overflow and underflow at their boundaries, exact and near
       ties, a tie moved by a far-off addend at each distance, and exact and
       near cancellation, then 110 random words with random swap and neg bits.
       Both seeds at every table index and on special inputs, with ``neg_p``
       set to show that they ignore it. Reciprocal and inverse root of 24
       inputs each by two Newton steps in FMA words, which the generator
       checks are within one ulp.
   * - forward
     - 1,000 random words writing four registers under changing masks, with
       reads through a, b, c and s, with and without swap, at distances 11 to
       15. Then 40 probes in which three or four masked writes, to one register
       or to several, sit at distances 12 to 15 from one word that reads all
       four ways. The generator requires every combination of distance, read,
       masked writer and swap, and adds directed probes for those still
       missing.
   * - noops
     - A program of loads, FMAs, seeds, receives, stores, sends and condition
       operations, run once plain and once with bursts of no-op words (zero
       words, op 0 with other fields set, op 6 and 7), also right before sends
       and receives. The stores and the sends of the two runs are compared with
       each other and with the model.
   * - memport
     - Loads with clean data, with an error in each of the 72 bit positions
       and with 36 double errors, with MODE.ECC_CORRECT at 1 and at 0, and
       error-laden data on the port in cycles without a load. The counts and
       STATUS are read over APB and cleared. Eight MODE writes that toggle
       ECC_CORRECT are each followed, after three no-ops, by a load with one
       error, which must use the new value. It starts at the fourth or fifth
       ``clk`` edge after the transfer. Then one-lane stores through a
       memory controller on the bench, which reads the word, corrects it,
       merges the strobed half and encodes it. The half that is not strobed
       differs from memory by one or two bits, and some memory words hold a
       single error. The words are loaded back and stored in full.
       ECC_UNCORRECTABLE and ECC_CORRECTED are each cleared by a write of
       their own bit. The last STATUS read shows ECC_CORRECTED still set from
       the MODE probes, although the count was cleared since.
   * - link
     - Received words are sent back, receives issued on RX_GRANT and sends on
       TX_GRANT. First 700 cycles with random gaps in ``tor_rx_valid`` and
       ``tor_tx_ready``, then the receive buffer is filled to RX_DEPTH (24)
       and drained. Then 1,060 cycles at full rate, with a send and a receive in
       every cycle after the first 40, which the generator checks. Last, a
       lone one-word message must be granted and received. Every word is
       compared in order, and ERROR must stay 0.
   * - resets
     - ``presetn`` during a MODE write and on its own, both in mid-traffic, each
       followed by an APB read of MODE in the first ``pclk`` cycle after it.
       ``rst_n`` in mid-traffic with MODE at 0, then a load whose result
       depends on MODE as the first word after READY. Eight ``rst_n`` pulses
       at offsets from 0 to 17.5 ns after a ``pclk`` edge, each followed by
       such a load. APB reads of ``clk`` registers started 0 to 3 ``pclk``
       cycles before ``rst_n`` falls, and reads started during the reset.
       Last, with ``test_mode`` at 1 and ``scan_en`` at 0, ``presetn`` after
       a MODE write of 0, then ``rst_n`` in mid-traffic, each followed by the
       same reads and loads. ECC_CORRECTED, set by a load before the lone
       ``presetn`` and by none of the traffic around it, is still set after
       it, and it reads 0 after the first of the ``rst_n`` pulses that
       overtake a read.
   * - clear
     - Stores and sends of never-written registers from the first cycle after
       READY, a one-lane store among them, then the a, b and c copies of every
       register through FMA words. A receive on an empty buffer, sends into a
       full queue with ``tor_tx_ready`` at 0, and the ERROR timing of both.
   * - cond
     - All eight tests on zeros, denormals, negatives, positives, both
       infinities and NaN patterns, with and without swap, with invert and pop
       and the strobes they give. Nesting to 16, overflow, underflow, invert
       on an empty stack. Masked loads, receives and FMAs, where the masked
       receive still pops. ACTIVE and TEST are checked in every cycle.
   * - apb
     - ID (0x44500003), MODE with its unused bits, the wait states, eight
       unmapped addresses with ``apb_pslverr``, a write to ID, STATUS with
       write 1 to clear, counts cleared by a write, two MODE writes in quick
       succession in both orders, and both counts saturating after 65,540
       events. ECC_CORRECTED is left at 0 by a clean and by an uncorrectable
       load, and set by a wrong check bit. It then holds over 200 cycles and
       two reads with ERROR at 0, and over writes of bits 4:0 and of every
       bit but bit 5. A write of bit 5 alone clears it and leaves
       ECC_UNCORRECTABLE and ERROR set. A read of STATUS started in the cycle
       after a corrected load sees the bit, and a clear started there removes
       it. Both reach ``clk`` about nine cycles after the load's cycle 0, so a
       bit set after cycle 8 of the load fails them. Then 160 clear races
       (Clear races, below). CORRECTED counts all 160 loads.

The bench runs the design at its default RX_DEPTH of 24. ``tests/rx_depths.sh``
builds the design with Verilator at RX_DEPTH 8, 16 and 24 through a top of its
own, since the bench may not override parameters, and runs the link run at
each depth. It fails if any run fails.

Case files
----------

A case file holds one hexadecimal record per line. Bits 3:0 give the kind and
the fields start at bit 4.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Kind
     - Record
   * - 1 word
     - The control word, the link's wish to send, ``tor_tx_ready``, and the
       expected ``tor_rx_ready`` and flags with the bits left open, and whether
       to wait for READY
   * - 2 load
     - ``mem_rdata`` and ``mem_rcheck`` from the next word on, or a word of the
       bench's memory
   * - 3 link
     - A word for the torus link to deliver
   * - 4 store
     - The store expected five cycles after the last word, and where the bench's
       controller puts it
   * - 5 send
     - The next word expected on the send port
   * - 6 directive
     - APB transfers, resets, ``test_mode``, idle cycles, the window of the
       workload loop, generated link words, the watchdog and the end
   * - 7 repeat
     - The next word is repeated this many times

Four-state check
----------------

Verilator has two states only, so ``tests/four_state.sh`` runs the design once
more in Icarus, with the kit's SRAM model (``FUNCTIONAL`` defined) and its
clock-gate cell. The harness ``tests/four_state_tb.sv`` holds every input at a
known value with both clocks running. It starts with the resets inactive, so
that all state is X, then asserts ``rst_n`` and ``presetn``, releases them,
waits for READY and runs a few loads, a receive, an FMA, stores, sends and APB
transfers. From the fall of each reset, the outputs of that domain are sampled
right after the reset edge and in the middle of every cycle, and any X or Z
fails the check, on control and data outputs alike. The values the interface
gives during each reset are checked too. The script takes another source root
as its argument, so that a modified copy of the RTL can be checked the same way.

Mutants
-------

The sign-off draw of mutants is caught by the ten runs, except for one
mutant that no port can show:

* ``control.fma_kind`` without its reset (``rtl/control.sv``). Each lane has
  its own copy of the register, and it only selects what that FMA lane
  produces (a sum, a seed or a loaded word). The lane result reaches the
  register files and the forwarding compare only with a write enable from
  ``write_lanes``, which the core reset clears. Without its own reset the
  register still loads the op of the cleared operand stage at every ``clk``
  edge, so it is 0 one cycle into the reset, while the first enabled write
  comes 15 cycles after READY at the earliest.

Two mutants that the runs used to miss now have tests of their own. A MODE
write held pending for ever (``apb_regs.mode_pending`` stuck at 1) keeps the
MODE handshake cycling, and a new value can then wait up to one round trip of
about eight ``pclk`` cycles, which the MODE probes of the memport run catch.
The ``presetn`` bypass in ``test_mode`` is checked by the last part of the
resets run.

Clear races
-----------

An event of STATUS bit 5 in the ``clk`` cycle in which a STATUS write clears
the bit must be kept. The apb run checks this rule with races, because the
write crosses from ``pclk``, and the ``clk`` cycle in which it takes effect
depends on the ``clk`` period and on the phase of the two clocks.

Each clear race sets ECC_UNCORRECTABLE with a load, so that ERROR is 1,
and starts a STATUS write of 0x30. The bench places the write's setup edge of
``pclk`` at the race's phase, (k + 1/2)/64 of a ``clk`` period after a rising
edge of ``clk``, by stretching the low phase of ``pclk`` before that edge by
at most one ``clk`` period, so ``pclk`` never runs faster than 20 ns. The
``clk`` cycle that holds this edge is the start cycle, and a load with one
error is issued 1 + offset cycles after it. The generator gives 16 phases (k
= 0, 4, ..., 60) and offsets 1 to 10 at each. The bench takes the clear's
edge from ERROR, as the edge before the first cycle in which ERROR is 0, and
the event's edge from the load word, as the end of the load's cycle 1. A
STATUS read must then show ECC_CORRECTED exactly when the event's edge is not
before the clear's. The run fails unless the races put the event one cycle
before the clear, in its cycle and one cycle after it, at each phase.

With the phase fixed, the clear takes effect at a fixed edge of ``clk``. In
every race at every period tried it was edge 3 + floor(f + 40/P) after the
start cycle's, for a phase f (as a fraction of the period) and a ``clk``
period of P ns. Offsets 1 to 10 therefore put the event before, in and after
the clear's cycle at each phase for any P from 4.5 to 20 ns, whatever the
ratio of the two periods. The phase set also covers a ratio at which a
free-running ``pclk`` would land at few phases, or at one. Before the phase
was set, the races relied on the drift of a free-running ``pclk``, and at
6.25 ns (20 ns of ``pclk`` is 16/5 periods) no race put the event in the
clear's cycle. Run 040 ran design and bench with release 1.3's RTL at every
period from 5.00 to 12.00 ns in steps of 0.05 ns (``tests/period_sweep.py``,
runs/040-bench-core-periods.rst). At every period each phase put the event
once before, once in and once after the clear's cycle, and so it did on main
at 6.25 and 7.14 ns (run 042).

A few of the transfers that check ECC_CORRECTED start right after a load word,
before the pipeline has drained. Such a transfer reaches ``clk`` well after
the load's cycle 1, so the model answers it as it stands once the word has
left the pipeline. In the clear race the bench places a load against a STATUS
write itself and judges the read that follows, since the cycle in which the
write reaches ``clk`` depends on the ``clk`` period, which the case file does
not know, as well as on the phase of the two clocks. The model takes that load
before the clear, and a write of 0x3F brings it back in step. The races and
the check that they covered the clear's cycle are directives of the case file
(kind 6).

No mutant of the sign-off draw changes ECC_CORRECTED alone, so the bit was
also checked on hand-edited copies of release 1.3's ``rtl/apb_regs.sv``,
which the checkout holds unchanged. Copies in which the bit is never set, is
part of ERROR, is not cleared by a write of bit 5, is cleared by bit 4 of a
write instead, also clears ECC_UNCORRECTABLE, is cleared by ``presetn`` or
is read at bit 6 each fail the apb, memport or resets run.
Copies that set the bit one or seven cycles late fail the clear races of the
apb run, which read the bit set after a clear that came a cycle or more after
the event. A copy in which a clear wins over an event in its cycle fails the
race that puts the event in the clear's cycle.

Own checks
----------

These run outside the sign-off bench, since the bench may not override
parameters or hold two designs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - What it checks
   * - ``tests/rx_depths.sh``
     - The link run and a fill-then-drain of the receive buffer at
       ``RX_DEPTH`` 8, 16 and 24, with ``clk`` at 7.14 ns.
   * - ``tests/four_state.sh``
     - The RTL in Icarus from an all-X start. No output is X or Z from the
       cycle in which its domain's reset has acted.
   * - ``tests/scan_shift.sh``
     - Traces the nine chains of a placed or routed database from
       ``scan_out`` back to ``scan_in``, then shifts an alternating and a
       random pattern through every chain of its netlist in Verilator with
       both clocks at 40 ns, and checks each ``scan_out`` after exactly the
       chain's length. Cell models are made from the kit's Liberty
       (``tests/ihp_cell_models.sh``), the clock gate's by hand.
   * - ``tests/netlist_compare.sh``
     - Runs every bench run on an IHP netlist, or on the checkout's RTL
       (``rtl``), with a second design beside it on the same inputs, from
       three random starts and from all ones, and compares all outputs in
       every ``clk`` cycle once both resets have acted. The second design is
       the sky130 synthesized netlist (``REFERENCE=sky130``, the default) or
       release 1.3's RTL from ``reference/release-1.3``
       (``REFERENCE=release-1.3``). Both run at 6.25 ns, since the simulation
       has no delays. ``make signoff`` gives it the final netlist
       ``build/diopside_f160/views/diopside.v`` and the sky130 reference
       with ``STITCHED=1``, which leaves ``scan_out`` out, since the stitched
       chains drive it in functional mode too.
   * - ``tests/release_compare.sh``
     - Cycle compare of the checkout's RTL or an IHP netlist with release
       1.3's RTL, at 6.25 ns. The default mode plays one random stream from
       ``tests/compare_stream.py`` into both designs and stops at the first
       output that differs. One million word records give 1,003,678 ``clk``
       cycles, with APB traffic on a ``pclk`` of moving phase, each domain's
       reset alone 24 times, single and double memory errors and torus
       back-pressure. The model keeps the stream to the 11-word rule. Every
       flip-flop and SRAM word of both designs starts random. ``--bench``
       runs the ten bench runs side by side (``tests/netlist_compare.sh``
       with ``REFERENCE=release-1.3``). ``--self-test`` delays one FMA
       register of the synthesized netlist by a cycle in a copy
       (``tests/delay_register.py``) and passes only when the copy fails.
       ``make compare`` runs the stream and the bench on the RTL and on
       ``build/diopside_f160/synth.v``, then the self-test.
   * - ``tests/fma_compare.sh``
     - The FMA beside release 1.3's FMA on the same biased random operands
       in Verilator, with the result compared in every cycle, 10,000,000
       cycles by default. Every coverage bin must be hit at least 100 times.
       ``make ci`` runs 2,000,000 cycles.
   * - ``tests/equiv_release.sh``
     - Proves with SBY that the memory port, control, and the operand stage
       with both condition stacks give release 1.3's outputs in every cycle
       once their pipelines are full (3, 16 and 3 cycles after a reset in the
       first cycle). Each miter in ``tests/equiv`` holds a unit and release
       1.3's copy from ``reference/release-1.3/rtl``, renamed in the build
       folder, on the same inputs. Each lane's kind and valid registers are
       compared with the single ones of release 1.3. The first two proofs
       close by k-induction. The condition stacks hold entries that no output
       shows until a pop, so that proof uses PDR. A proof that runs out of
       time (900 s) fails. The three proofs took 3 s, 52 s and 11 s when the
       check was added (60284e3).
   * - ``tests/sources_intact.sh``
     - ``tests/gen_cases.py`` must write the ten case files byte for byte as
       committed, and ``reference/release-1.3`` must match its ``MD5SUMS``.
       Each check also runs on a broken copy, where it must fail: the cases
       with one line of ``cond.hex`` changed, and the reference folder with
       one character of its ``fma.sv`` changed.
   * - ``tests/spare_distance.py``
     - Every register of a database has a complete spare cluster (all of
       ``SPARE_MIX``, no cell of it used) whose farthest cell lies within
       ``SPARE_BOUND`` (150 um) of the register, between cell centres.
       ``make signoff`` holds the final layout to it, the start of any
       metal-only fix. With ``--figures``, for a patched layout, it reports
       the used clusters and the registers left beyond the bound without a
       verdict.
   * - ``tests/current_density.py``
     - Each segment and via current of sign-off's IR check on ``VDD`` and
       ``VSS`` against the technology LEF's DC limit for its layer or cut,
       times the width or cut count that the database gives at that place.
       Reports the worst ratio per layer and via layer with its place.
   * - ``tests/clock_pins.tcl``
     - Each clock pin's load (its Liberty capacitance and its net's extracted
       capacitance), the insertion delay from the pin as the Liberty views
       state it, the arrival with the SDC's driving cell and the pin buffer's
       own delay, at each corner, one session a corner. It fails where a
       view's insertion delay differs from the layout's by over 1 ps. With
       ``CLOCK_PINS_BASE`` naming an earlier layout's figures, such as
       release 1.0's in ``tests/cases/clock_pins_1.0.txt``, it also fails
       where a pin load exceeds 0.03 pF, where the delay from the pin
       exceeds the earlier one by more than the pin buffer's delay, and where
       the figures with the driving cell do not fall below the earlier ones.
       ``make signoff`` runs it without a base.
   * - ``tests/repeat_stage.py``
     - Runs one flow stage again from a build's saved inputs, once for each
       variant named (as is, under ``setarch -R``, from a build folder under
       another path, in an empty environment), each in a folder of its own,
       and fails unless every run finishes and every result has one MD5,
       the build's own among them. SPEF files are compared without their
       ``*DATE`` line. Run by hand (runs 029 and 030, on layouts of the
       140 MHz part), not by ``make signoff``.
   * - ``tests/period_sweep.py``
     - Design and bench with ``clk`` at each period given (5.00 to 12.00 ns
       in steps of 0.05 ns by default) and ``pclk`` at 20 ns, one ``signoff
       run --only design,bench`` each on ``designs/diopside_f160.json`` with
       the period changed, and the clear race counts of the apb run in a
       table. A run that times out or leaves no report fails its period.
       ``make ci`` runs it at 7.14 ns alone.
   * - ``tests/sdc_period_drift.sh``
     - ``flow/sdc_period.py --check`` must find the 160 MHz constraints equal
       to the released pair converted at 6.25 ns, and must fail once a budget
       of either file is edited alone or a shift bound is not the core period.

The flow's own floorplan check (``flow/check_floorplan.py``, in ``make ci``)
holds a placed database to the outline (release 1.3's die of
3417.12 x 854.28 um, from ``DIE_SIZE`` in ``flow/settings.mk``), SRAM rows
and halos, pin edges and layers, the nine scan chains (one clock each, none
ending on a synchronizer's first stage), supply connections, a port buffer
on each ``scan_out``, and each SRAM read-data net within 100 um (half
perimeter) of its capture register. On the routed database of run 006, a
layout of the 140 MHz part made before the capture registers were placed by
the pins, it reports 159 read-data nets over 100 um and 9 unbuffered
``scan_out`` ports (168 findings), and fails.

Each script was seen to fail once on a broken input: a copy of the RTL without
the ``tor_tx_valid`` reset (four-state), two swapped scan connections and a
cut one (scan shift), and one gate changed in the sky130 netlist (netlist
compare).
The spare distance check failed on the release 1.0 layout, which has no
spares, on a copy with one cluster short of its multiplexer and on one with a
single cluster left (worst register 1,830 um away). The current density check
failed on a copy of the technology LEF with the Metal1 limit lowered from 1 to
0.2 mA/um (worst ratio 1.379), and also on a missing limit, a limit it cannot
read, two corrupted lines of the current file and an empty folder. The clock
pin check failed on the release 1.0 layout judged against its own figures
(42 figures: a pin load of 0.340 pF, and no fall of the figures with the
driving cell, run 023), and on the first release 1.1 layout, whose ``pclk``
insertion delay from the pin grew by 0.113 ns behind a pin buffer of
0.086 ns (run 024).
The repeat check failed on release 1.1's clock-tree stage (two databases in
four runs from one ``place.odb``) and global-route stage (two in three), run
029, and on the parasitics stage before it left the ``*DATE`` line out. The
clock pin check also failed on the first release 1.2 build, whose capture
registers came 0.086 ns late at typical (run 030).
The period sweep failed at 6.25 ns on a copy made from release 1.3.1's patch,
whose clear races missed the clear's cycle there (run 040).
The equivalence proof failed on three copies of the RTL: one whose error
events were classified from the held syndrome, a cycle late, one with lane
1's kind register reset to 3, and one that swapped the condition result
with ``swap_b`` instead of ``swap_a``.
The FMA compare failed on four broken copies of the FMA. The release
compare's self-test delays ``g_lane[1].fma.e6_significand[10]_reg`` of the
synthesized netlist by one cycle, and on a stream of 100,000 words the copy
differs from release 1.3's RTL at ``clk`` cycle 461 (``tor_tx_data``), while
the netlist as it is passes.
The constraints check and the sources check make their broken copies
themselves on every run, so both are seen to fail in every ``make ci``. The
constraints check fails on copies with the torus budget of release 1.3's
``diopside.sdc`` raised to 3.0 ns, the memory budget of the 6.25 ns
``flow/diopside.sdc`` lowered to 2.0 ns, and a shift crossing bound of 8 ns
(run 039).

Spare flip-flops are on no chain. The three chain checks, the end of the
stitching in ``flow/place.tcl``, ``flow/check_floorplan.py`` and
``tests/scan_chains.tcl``, pass over them by their ``spare_`` names. Each
failed on a copy of the database with one functional flip-flop
(``apb_regs.acknowledge_sync.data_out_reg``) taken off chain 8, and the last
two also fail on a spare spliced into a chain.

The scan shift trace also requires every flip-flop's ``SCE`` to reach the
``scan_en`` port through at most 32 buffers and delay cells. It failed on
the layout of run 013, where timing-driven placement had left ``scan_en``
behind 110 buffers in series, and it passes since the test nets are kept out
of repair during global placement. Since release 1.1 the shift SDC times
``scan_en`` against both clocks, so sign-off's slack check covers its setup
and hold at every scan enable pin and clock-gate test enable. ``test_mode``
is still held by case analysis in both modes, and its tree is bounded by
this trace alone.

The kit's sky130 flip-flop and latch primitives update in place under
Verilator 5.046, so a chain of flops shifts through in one edge. The netlist
comparison replaces those seven primitives with its own models in
``tests/models/``, and keeps the kit's cell models otherwise. The sky130 SRAM
model reports a write and a read of one address in one cycle several hundred
times over the runs, and the outputs stay equal, as the forwarding rule
requires.

Strict antenna probe
--------------------

The kit's antenna deck treats a gate as protected as soon as a diode is
anywhere on its net, even where only an upper metal joins the diode to the
gate. While the lower metals are being etched, such a gate has no diode yet.
``tests/antenna_strict.sh`` builds a stricter copy of the deck from the
installed kit at run time, in which a diode counts for a layer only where the
gate's own metal up to that layer reaches it. Metal that the diode already
protects is left out of the ratio, and every gate is held to the limits for an
unprotected gate (200 for metal in Ant.b, 20 for vias in Ant.d). The probe is
part of ``signoff-own`` in ``make signoff`` and reads ``final.gds`` with top
cell ``diopside`` on one thread (about 19 minutes on a layout of the 140 MHz
part). It fails on any marker, on a missing, empty or unparsed report, on a
klayout error, on a log line it does not know, when the generated deck lacks
one of its edits, and when the log shows that a rule did not run.

A cumulative metal ratio (Ant.b) of up to 220 against the limit of 200 is
accepted. Such a gate is listed and counted in the PASS line and does not
fail the probe. Any other marker fails, including a via ratio over its limit.

For the failing case, ``tests/cases/antenna_plant.py`` writes a copy of a GDS
with one planted gate in the die margin at (5, 5) um. It is 0.13 x 0.50 um
with a poly contact, and its net is a 20 x 20 um Metal1 plate with no diode
(ratio 6154). The gate is over the limit from Metal1 on, so every cumulative
metal rule from Ant.b_Metal1 to Ant.b_TopMetal2 marks it. Both runs below
read the run 008 layout of the 140 MHz part (commit 388ecf8) and ran side by
side, one thread each.

.. list-table::
   :header-rows: 1
   :widths: 34 38 10 18

   * - GDS
     - Markers
     - Result
     - Wall time
   * - ``final.gds`` of run 008
     - 0
     - PASS
     - 1,125 s
   * - the same with the planted gate
     - 7, all on the planted gate (Ant.b_Metal1 to Ant.b_TopMetal2)
     - FAIL
     - 1,119 s

On the plant alone, a plate of ratio 209 passed with its gate accepted and
one of ratio 222 failed. The GDS holds the full layout of the SRAMs, so the
probe also judges nets that end on an SRAM's gates, where sign-off does not
check antennas.

The sky130 reference
--------------------

The reference is synthesized only, so sign-off judges it only on what
needs no layout. ``make signoff-sky130`` runs lock, design, bench, coverage,
mutants, size and goals, and then ``--early`` on ``synth.v``, which holds the
SDC to its limits with ideal clocks. The checks of timing with parasitics
(slack, parasitics, corners), electrical, clocks, the layout checks, drc, lvs,
power and ir do not run, because there is no placed or routed database. The
checks on the final netlist (gatesim, equiv, rtl, structure) do not run
either. Besides the netlist comparison above, ``make timing_sky130`` gives our
own estimate of the netlist at the slow corner with ideal clocks and no
wires, and fails on an unmapped cell, an unread library or any warning of
the timing session. In run 010 every data path met 85 MHz with 4.17 ns to
spare, and the recovery checks on the core reset net, which synthesis leaves
unbuffered, failed (-11.37 ns on its 443 loads). Since run 021 the estimate
first buffers every net to a fanout of 8 in an OpenROAD session of its own,
as a layout would, and leaves the netlist file and the committed SDC as they
are. Data paths then meet with 3.513 ns to spare, reset recovery with
7.912 ns and removal with 0.266 ns (runs/021-sky130-estimate.rst). Both
runs timed a netlist of the 140 MHz part's RTL.

Levels, CI and make signoff
---------------------------

There are two sign-off levels. ``diopside_f160`` is the IHP layout of the
160 MHz part (``signoff/diopside_f160.toml`` with
``designs/diopside_f160.json``, ``clk`` at 6.25 ns), and ``diopside_sky130``
is the synthesized sky130 reference (``signoff/diopside_sky130.toml``). CI
(``make ci``, ``flow/ci.mk``) and ``make signoff`` (``flow/signoff.mk``) run
each check on the level it belongs to. ``.ci/run`` runs the five CI targets
three at a time (``make -j3 --output-sync=target ci``), each at four
threads.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Target
     - Level
     - What it runs
   * - ``ci-function``
     - ``diopside_f160``
     - lock, design, bench, coverage and mutants at 6.25 ns
   * - ``ci-period``
     - ``diopside_f160``
     - design and bench with ``clk`` at 7.14 ns (``tests/period_sweep.py``)
   * - ``ci-flow``
     - ``diopside_f160``
     - synthesis and the layout through placement, with
       ``flow/check_floorplan.py``
   * - ``ci-early``
     - both
     - early sign-off of ``diopside_f160`` on ``place.odb`` and of
       ``diopside_sky130`` on its synthesized netlist
   * - ``ci-own``
     - sources
     - four-state, receive depths, ``tests/sdc_period_drift.sh``,
       ``tests/sources_intact.sh``, ``tests/equiv_release.sh`` and
       ``tests/fma_compare.sh`` on 2,000,000 cycles
   * - ``signoff-ihp``
     - ``diopside_f160``
     - every check on the final layout
   * - ``signoff-sky130``
     - ``diopside_sky130``
     - lock, design, bench, coverage, mutants, size and goals, then the
       early check
   * - ``signoff-own``
     - ``diopside_f160``
     - skew, clock pins, scan shift, spare distance, strict antenna, netlist
       compare with the sky130 reference, four-state and receive depths
   * - ``signoff-density``
     - ``diopside_f160``
     - current density from the level's IR check

CI passed in 3 minutes 42 seconds at commit 8ac5a8f (run 042), before
``tests/equiv_release.sh`` and ``tests/fma_compare.sh`` were added to
``ci-own``. The cycle compare with release 1.3's RTL is not part of either.
It runs with ``make compare`` (``flow/compare.mk``). ``make
compare-stream`` and ``make compare-bench`` run one part on the design that
``COMPARE_DUT`` names, and ``make compare-self-test`` runs the self-test
alone.

Not covered
-----------

* The reserved bits of the control word, which are held at 0. ``test_mode``
  is 1 only in the last part of the resets run and in the scan shift check.
* Capture through the scan chains. The shift check flushes the chains only.
* The latency of sends to the send port, which is seen only through
  TX_GRANT. Sends are checked in order.
* Loads and receives with ``we`` at 0, and APB addresses that are not
  multiples of 4.
* An event of STATUS bits 0 to 4 in the ``clk`` cycle in which a STATUS write
  clears its bit. These bits follow the rule of ECC_CORRECTED (bit 5), which
  the clear races cover, but they are part of ERROR, from which the bench
  takes the clear's edge. Apart from the races, APB transfers run with the
  core idle, or beside traffic at a time that the model cannot place.
* Gate-level timing. The same bench runs on the netlists with the kit's
  models, but with no delays.
