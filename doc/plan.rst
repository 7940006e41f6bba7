Diopside plan
=============

Diopside is the floating-point datapath of one node of our lattice-QCD array
chip. A machine holds 512 to 2,048 node chips in a 3-D torus, and all of them
execute one statically scheduled microcode stream in lockstep. The datapath
takes one 96-bit horizontal control word per cycle and runs two FP32 lanes.

The part has so far come only from sky130. This block is its second source on
IHP SG13G2. A machine is built from one source, but the microcode is common to
both, so programs must run unchanged on either part. Most choices below that
would look odd in a fresh design (the fixed latency, the register-file copies,
the registered ports) follow from that.

The IHP block is flat and closes at 140 MHz (7.14 ns) with about 32,000
standard cells and eight RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs. The same RTL is
synthesized for sky130hd at 85 MHz as the reference, and the two netlists must
give the same port values in every cycle of the full testbench. The ports,
control word, arithmetic, flags and registers are specified in
doc/interface.rst, and this plan does not repeat its tables. The flow is our
own Yosys and OpenROAD Tcl, one script per stage with checkpoints, driven by
make.

Sizes, margins and counts in this plan are estimates of the plan unless they
are taken from the kit's views or from the specification. In the tables the
basis of each figure is given, and in the text estimates are marked as such.

Function
--------

There is no instruction decoder. The fields of the control word drive the
units directly, and an all-zero word is a no-op. Each lane has the following
units:

* A register file of 256 registers with one write and four reads per cycle
  (three operands and one store or send).
* An operand stage with result forwarding, a lane swap and a sign flip, so a
  complex multiply-add issues as two words.
* A fused multiply-add pipe computing a*b+c, and a seed table for reciprocal
  and inverse square root that delivers in the same result slot.
* A condition stack whose mask suppresses register writes and memory strobes
  inside nested conditionals.

The two lanes share a memory port with (72,64) SEC-DED, a torus send and
receive port with a send queue and a receive buffer, and an APB register block
for the mode, the status and the corrected-error counts.

The arithmetic follows the earlier node chip described in the MAD reference
(section 6.1): round to nearest always, denormals taken as zero, and no
distinction between infinity and NaN. One difference is deliberate. MAD rounds
after the multiply and again after the add, while our FMA rounds once. The
seeds have at least 7 correct bits, so two Newton steps, which run as ordinary
FMA words, reach single precision. MAD used 3-bit seeds and four steps (MAD
reference, section 6.3). Write masking by a condition stack is taken from the
MAD reference (section 4), and the corrected memory port from its section 6.4,
widened to a 64-bit word.

Sends and receives are never masked, because every node must move the same
words in lockstep. A receive always pops the buffer, and only its register
write is masked.

The sustained rate is one word per cycle, with either two FMAs or one 64-bit
load or receive, alongside one 64-bit store or send. That gives one complex
multiply-add every two cycles, which is the complex "normal" operation of the
APEmille reference (section 4) split over two words. The workload run of the
testbench measures it as ``cmac_per_cycle``, which must be at least 0.5,
counted over the issue window of the steady loop.

Pipeline and timing contract
----------------------------

Every operation, loads, receives and seeds included, has the same latency and
writes its result in the same cycle, so each lane's write port has one writer
in any cycle. The stages are listed cycle by cycle in doc/interface.rst. In
short, the word is captured in cycle 0, the read addresses reach all eight
SRAM copies in cycle 1, the SRAMs are read and their data captured beside each
copy in cycle 2, the operand stage runs in cycle 3, the arithmetic runs in E1
to E11 (cycles 4 to 14), and the result register drives the bypass and the
write ports in cycle 15.

A word issued 12 cycles after its producer reaches its operand stage in cycle
15 and takes the result from the one-cycle bypass. At distances 13 and 14 it
takes the two write-back registers, and from 15 on it reads the SRAM. This
distance of 12 is the contract. It counts the SRAM read, its capture register
and the registered ports, and the microcode of the sky130 part is scheduled
around it. A deeper pipe would change the distance, and the same programs
would then read stale operands. We therefore close timing inside the stages
that exist. The arithmetic needs about five of the eleven E stages at 7.14 ns
(estimate). The rest are placed where the wires are long, and we take that
split from placed timing, not from synthesis.

Forwarding works per lane and per read. The newest source whose address
matches and whose write is enabled in that lane wins, in the order result
register, write-back 1, write-back 2, capture register. A masked writer never
matches. At distance 14 the SRAM is written and read at one address in the
same cycle and returns undefined data, but write-back 2 matches then, so that
data is never used. The selects are computed from the addresses one cycle
ahead and registered, so the bypass path is only result register, select mux,
swap mux, sign flip and operand register.

The microcode never reads a register that one of the 11 words before it
writes (the shadow-read rule of doc/interface.rst), and the Python model stops
on such a read. With that rule, no-op words can be inserted anywhere without
changing a result. This is how the sequencer waits on the flags, and it is why
nodes that wait for different times still compute the same values.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Planned cells
   * - ``control``
     - Issue register, control fields carried down the pipe with each word
     - 900
   * - ``regfile`` x2
     - Four ``rf_sram`` copies, write-data fan-out, capture registers
     - 600 each
   * - ``operand_stage``
     - Forwarding for four reads per lane, swap, sign flip, load and receive
       data
     - 1,800
   * - ``fma`` x2
     - Fused a*b+c with one rounding, raw pass for loads and receives
     - 8,500 each
   * - ``seed_table`` x2
     - Reciprocal and inverse-root seeds
     - 600 each
   * - ``cond_stack`` x2
     - 16-entry condition stack and mask
     - 150 each
   * - ``mem_port``
     - SEC-DED encode on stores, check and correct on loads, error events
     - 1,500
   * - ``torus_port``
     - Send queue, receive buffer of ``RX_DEPTH`` x 64 flip-flops with gated
       entry clocks
     - 2,600 at 16 entries
   * - ``apb_regs``
     - MODE, STATUS and error counts, crossings to ``clk``
     - 700
   * - ``rf_clear``
     - Zeroes every register of both lanes after each core reset
     - 100

All counts are estimates. The table adds up to about 27,300 cells at 16
receive-buffer entries. The size is counted as the sign-off tool's logic cells,
with buffers and ties aside. Those come on top and are reported separately.
About 250 inputs of each SRAM are held constant (BIST inputs, ``A_BM``,
``B_DIN``, ``B_BM`` and the ``DLY`` pins), which gives about 2,000 ties.
The kit's only scan flip-flops have a reset pin, so flip-flops without a
reset need ties as well. About 700 clock buffers, the repeaters on long nets
and the hold cells on the SRAM inputs are added in the flow (all estimates).

The only sizing parameter is ``RX_DEPTH``. One entry costs 85 to 130 cells
(estimate), so the allowed range of 8 to 24 entries moves the count by about
2,000 cells at most. The depth is set from the first synthesis to come nearest
32,000 cells, and is frozen with the RTL. No logic is added to reach a size.

Register file and memories
--------------------------

Each lane needs four reads and one write per cycle. The two-port SRAM gives one
write on port A and one read on port B, so each lane keeps four copies (a, b,
c and s). All four are written together on port A with the same address and
data, and each is read on port B by one of the four read addresses. That makes
eight SRAMs, and both clocks of each come from ``clk``. A register file of
flip-flops would need 2 x 256 x 32 = 16,384 flip-flops before any read
multiplexer, more than three times the flip-flops of the rest of the block.

Read data is registered on arrival in a capture register placed beside each
copy's data pins. ``A_BM`` is tied high, so every write is a full 32-bit write,
and port B only reads, so ``B_DIN`` and ``B_BM`` are tied. The BIST inputs are
tied inactive.

After each core reset, ``rf_clear`` writes zero to all 256 addresses of the
eight copies, one address per cycle, and the READY flag stays low until it is
done. No SRAM content from before the reset or from power-up can then reach a
port, and every output register is reset, so the sky130 and IHP netlists agree
from any start state.

Flow control
------------

The flag meanings are settled in doc/interface.rst. RX_GRANT set in cycle t
grants one receive word in cycle t+1, and the block counts outstanding grants
against the buffer occupancy until they are used or lapse. A single word in
the buffer is granted, and a buffer holding three or more words grants in
every cycle. TX_GRANT works the same way against the free space of the send
queue. A sequencer that issues receives and sends only on grants never pops an
empty buffer or drops a send, and it can still issue one of each per cycle.

``tor_rx_ready`` is registered. It is loaded from the occupancy plus the word
in the input register plus the word crossing at this edge, less a pop, so it
falls while two entries are still free and no word is lost at one word per
cycle. ``tor_tx_ready`` is the one input that is not registered (see Timing
budgets).

The receive buffer depth follows from these rules. The registered ready needs
two entries of skid, for the word in the input register and the word crossing
at the edge where ready falls. A grant read in cycle t allows a pop in cycle
t+2, and by then further grants can be outstanding, so about four receives are
in flight between a flag and the pop it allows. Two entries of skid and four
in flight come to six, so 8 entries suffice for one receive per cycle with the
link at full rate. A deeper buffer only absorbs longer bursts from the link
while the program is not receiving. Throughput does not depend on it, so we
plan 16 and allow 8 to 24.

Resets
------

``rst_n`` and ``presetn`` are each asserted asynchronously in their own domain
and released through a two-flop synchronizer there. In ``test_mode`` the
internal resets follow the two pins directly.

A reset also reaches the other domain, and we handle it as settled in
doc/interface.rst. The core reset is caught in a flop that it sets
asynchronously, and the output of that flop passes through a two-flop
synchronizer in ``pclk``. There it aborts any APB access to a ``clk`` register
that is waiting or starts during the reset, and the access completes with
``apb_pslverr``. The APB reset reaches the core the same way through a ``clk``
synchronizer and clears the core's copy of MODE and its side of the handshake
as a synchronous clear. Both assertion and release are synchronized in the
receiving clock, so no running logic sees a reset from the other domain change
inside a clock cycle. A core reset alone keeps the mode, and an APB reset alone
clears both copies. The effect of each reset at the ports is listed in
doc/interface.rst.

Clocking
--------

``clk`` enters on the west edge and runs untapped, on a non-default rule, to
the middle of the core. From there a balanced tree with equal arms spreads it
over the core. The first level runs about 0.8 mm each way to the quarter
points, the next about 0.4 mm to the eighth points, and so on down to leaf
clusters of at most 8 sinks. Every sink then sees the same wire length and the
same number of buffers. A trunk tapped along its 3 mm would spread the
arrivals by 0.6 to 1.4 ns (estimate), which is the whole skew window or more.
About 4,800 flip-flops in clusters of 8 give about 600 leaf buffers, and about
700 clock buffers in all (estimate).

Skew is counted over every sink of ``clk``, including the 16 SRAM clock pins
(``A_CLK`` and ``B_CLK`` of eight SRAMs), and must be 0.6 ns or less. Whatever
part of that window the leaves do not use can clock the SRAMs early. An early
SRAM clock helps both the SRAM read path and the hold on the SRAM inputs, and
it costs little on the input setup side, because the address and data setup
times in the slow Liberty are negative (-0.6 to -0.9 ns). The tree builder
balances every sink to the same arrival, so the offset is set after the tree
is built. The 16 SRAM clock pins are driven from one level higher in the tree
and trimmed to the chosen offset with buffers.

``pclk`` clocks only the APB block, which is placed near the west edge, and
needs a small tree of its own.

Each clock pin drives one ``sg13g2_buf_16`` in the core's first sites beside
it (``clkbuf_pin_clk``, ``clkbuf_pin_pclk``). Without it the chip's clock
driver would see the whole trunk as the pin's load, 0.340 pF for ``clk`` in
release 1.0, and the block's insertion delay would depend on that driver.
The buffer's input and the 30 um from the pin to the core edge come to about
0.02 pF. The buffers are placed once the tree is built, so the tree and the
SRAM clock offset are balanced as before and every sink of a clock sees the
same extra delay. ``clk`` has two roots in the middle of the core, so its pin
buffer is a new cell that drives the 1.5 mm trunk to both. ``pclk`` has a
single root, which the tree builder put about 100 um from the pin. A second
buffer in front of it added 0.113 ns of insertion delay at slow against its
own 0.086 ns, since the root then sees a real input slew (run 024), so the
root itself moves to the pin and takes the pin buffer's name.

The clock gates are ``clock_gate`` wrappers on the kit's latch gate
(``sg13g2_slgcp_1`` on IHP, ``sky130_fd_sc_hd__sdlclkp`` on sky130), with the
test enable driven by ``scan_en``. They gate the receive-buffer entries, the
send queue, the capture registers and idle pipe stages.

Scan
----

Every flip-flop is on a scan chain. Chains 0 to 7 are in ``clk`` and chain 8
is in ``pclk``, which gives about 600 flip-flops per core chain (estimate), or
about 24 us per load at the 25 MHz shift clock. No chain ends on the first
stage of a synchronizer. In the ``shift`` mode both clocks run at 40 ns, and
``scan_en`` and ``test_mode`` are held at 1 by case analysis. In ``func`` they
are held at 0. The RTL declares ``scan_in`` and ``scan_out``, and ties
``scan_out`` low until scan insertion connects the chains.

``scan_en`` loads every scan flip-flop and every clock gate's test enable in
both clock domains, through a buffer tree about 4.6 ns deep at slow. The func
SDC holds it at 0. The shift SDC leaves it free and gives it an input delay of
up to 10 ns and at least 0 against each clock (``-add_delay``), a quarter of
the 40 ns shift period, so that sign-off's slack check times its setup and
hold at every scan enable pin and clock-gate test enable, in both domains and
at every corner. The clock-to-clock bound of that SDC (7.14 ns, no hold)
applies only between registers, so the port's paths into the other clock's
registers keep their setup and hold. With ``scan_en`` free, capture is live in
shift, and in ``test_mode`` the resets bypass their synchronizers: the reset
crossings are judged in ``func`` only, and the shift mode has entries of its
own for the bypassed resets (``signoff/diopside.toml``).

Timed that way on the release 1.0 layout, the launch against ``pclk``, whose
tree is 0.44 ns deep, reached ``clk`` registers, whose clock arrives about
3 ns later, 1.34 ns too soon for hold at slow (run 022). A delay line of
four ``sg13g2_dlygate4sd3_1`` cells behind the port buffer
(``scan_en_delay_1`` to ``_4``) holds the tree back. It costs
setup nothing that matters, since the 10 ns budget leaves the tree over
20 ns.

Floorplan
---------

Sizes
~~~~~

The outline is set by the SRAMs and by the flip-flops, and we derive it in the
order below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - Quantity
     - Value
     - Derivation
     - Basis
   * - Flip-flops
     - about 4,800
     - See below
     - estimate
   * - Flip-flop area
     - 305,000 um2
     - 4,800 x 63.5 um2 (``sg13g2_sdfrbpq_1``)
     - estimate
   * - Other cells
     - about 300,000 um2
     - About 22,500 logic cells at about 12 um2, with ties, clock buffers
       and hold cells
     - estimate
   * - Cell area
     - about 600,000 um2
     - Sum of the two rows above
     - estimate
   * - SRAM area
     - 770,133 um2
     - 8 x 702.83 x 136.97 um
     - kit
   * - Core area
     - 2.63 mm2
     - (600,000 + 770,133) um2 / 0.52
     - estimate
   * - Die
     - about 3,304 x 826 um
     - 4:1 with margins of about 11.3 um
     - estimate
   * - Core
     - about 3,281 x 803 um
     - Die less the margins
     - estimate
   * - Channel between SRAM pairs
     - about 470 um, 430 um inside the keep-outs
     - 3,281 - 4 x 702.83, less 20 um on each side
     - estimate
   * - Central band height
     - about 529 um
     - 803 - 2 x 136.97
     - estimate

The flip-flop count comes from the data path. The receive buffer holds 1,024
flip-flops at 16 entries and the send queue 512. The two FMA pipes take about
1,600, and the port, capture, operand, write-back and control registers make
up the rest (all estimates). The kit has no scan flip-flop without reset, so
every flip-flop maps to ``sg13g2_sdfrbpq_1``, and at 63.5 um2 each they alone
take about 305,000 um2. For the other cells we take an average of about
12 um2, which is usual for a mix of adders, multiplexers and gates in this
library. Starting utilization is 52%, counting the placed netlist with scan
flip-flops and ties and the SRAMs.

The die is a 4:1 rectangle, and the core lies inside it with equal margins on
all four sides. A 4:1 core would not give a 4:1 die. With a core of 3,246 x 812
um and margins of 11.3 um (three rows), the die would be 3,269 x 835 um, or
3.92:1. We therefore fix the die at 4:1 and take the core from it. With a die
height h and margin m, the core is (4h - 2m) x (h - 2m), and for a core area of
2.63 mm2 this gives h = 826 um. The core is then about 3,281 x 803 um, or about
4.09:1. The margin keeps the pin shapes clear of the first row and gives the
grid stripes room to end, and it is rounded to the site grid in the floorplan
script. The outline and the channel widths are derived again from the first
synthesis and frozen with the RTL.

Placement
~~~~~~~~~

Each SRAM is 702.83 x 136.97 um and blocks Metal1 to Metal4. Its pins lie on
one long edge, with the address and clock pins in the middle and the data bits
spread over the full width. The eight SRAMs form two rows of four along the
long edges of the core:

* The south row holds lane 0 and is flipped about the x axis, so its pins face
  north.
* The north row holds lane 1 in the normal orientation, so its pins face
  south.
* Each row is two abutting pairs, flush with the west and east core edges,
  with the channel between the pairs.
* From west to east the copies are c, a, channel, b, s, so the operand copies
  for the multiplier sit nearest the middle.

The space between the rows is the central band, where the logic is placed. The
capture registers sit beside each copy's data pins. Both FMA pipes and the
operand stage sit in the middle of the band, lane 0 below lane 1. The memory
port logic sits at the mouth of the south channel and the torus logic at the
mouth of the north one. The control, APB and reset logic sit near the west
edge. With about 600,000 um2 of cells in about 1.85 mm2 of band and channels,
the logic area is only about a third full (estimate). The length of the SRAM
rows sets the outline, not the logic.

Metal5 is horizontal in this kit and is not blocked by the SRAMs, so it can
carry east-west signals over the rows. Metal2 and Metal4 are the vertical
layers and are blocked there, so north-south wires pass only through the two
channels.

Pins
~~~~

The memory port pins lie in the south channel and the torus pins in the north
channel, each in one contiguous group in bit order. The control word, flags,
APB, clocks, resets and test pins lie on the west edge within the height of
the central band, because the SRAM rows are flush with that edge. The east
edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 16 16 14

   * - Edge
     - Group
     - Pins
     - Room
     - Pitch
     - Span
   * - South
     - Memory port
     - 146
     - 430 um channel
     - 1.92 um (4 x 0.48)
     - 280 um
   * - North
     - Torus port
     - 132
     - 430 um channel
     - 1.92 um (4 x 0.48)
     - 253 um
   * - West
     - Control word 96, flags 8, APB 77, clocks and resets 4, test 20
     - 205
     - 529 um band
     - 1.68 um (4 x 0.42)
     - 344 um

North and south pins are on a vertical layer and west pins on a horizontal
one, placed every fourth track. Every group fits with room to spare.

Spare cells
~~~~~~~~~~~

Spare cells stay in the base layers so that a logic fix after tape-out can be
made in the metal and via layers alone. A typical fix adds or changes a few
registers and their next-state logic, so each cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a register or a pair, with reset, the cell of every register in the block
   * - ``nand2_1``, ``nor2_1``
     - 1 each
     - adding or masking a term of a condition
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one cell
   * - ``mux2_1``
     - 1
     - a select or a bypass
   * - ``xor2_1``, ``xnor2_1``
     - 1 each
     - a compare or a check bit of the (72,64) code
   * - ``inv_1``, ``inv_4``
     - 1 each
     - a polarity, or a longer net
   * - ``buf_4``, ``buf_8``
     - 1 each
     - the drive strengths that repair uses most

A fix larger than one cluster takes cells from the next one, which is at most
about 300 um away. Every input, the flip-flops' clock, reset and scan pins
included, is tied low through ``sg13g2_tielo`` cells, eight inputs each at
most, so the 31 inputs take four ties. With the clock tied and the reset held,
the spare flip-flops stay at 0, draw no clock power, and get no clock tree.
They are on no scan chain, and the chain checks pass over them by their
``spare_`` names. The gates and ties are dont_touch, so that repair leaves them
alone, and the flip-flops are not, because the tree builder stops on a
dont_touch flip-flop.

Every register must have a complete cluster within 150 um, taken from the
register's centre to the cluster's farthest cell. At that distance a fix adds
little wire, and an X1 spare drives it well inside the slew limit. The
clusters are added in placement, after global placement and after the capture
registers are moved to their SRAM pins, so the sites follow the registers as
placed. The candidate centres lie on a 10 um grid wherever a whole cluster
fits clear of the SRAM halos. The flow takes the fewest centres that bring
every register within 125 um of one (a greedy cover, ``flow/spare_sites.py``)
and then drops any centre whose registers all have another in reach. The
remaining 25 um covers the cluster's own extent, about 30 x 11 um in three
rows, and the moves of registers in later legalisation. Since registers fill
the whole band, the clusters spread over both lanes' halves, the middle and
the two channel mouths. Once placement has made them legal the spares are
FIRM, so no later stage moves them, and the list in ``views/spares.csv``
follows from placement alone (run 026).

The count follows from that cover rather than from a share of the logic.
The release 1.1 layout (run 028) has 64 clusters: 832 spare gates and
flip-flops (128 flip-flops, 704 gates) and 256 ties, 1,088 cells in all. The
832 are 3.0% of the 27,338 logic cells, a little above the usual 2 to 3%,
because registers are spread along the whole 3.4 mm band. They take
18,580 um2, 2.5% of the placed cell area and 0.7% of the core: 8,129 um2 of
flip-flops, 8,593 of gates and 1,858 of ties. ``tests/spare_distance.py``
holds the bound on the final database, and ``views/spares.csv`` lists every
spare with its cell and place.

Power grid
----------

The grid uses the Metal1 rails of the rows, horizontal Metal5 stripes and
vertical TopMetal1 stripes. The SRAM supply pins are vertical Metal4 straps
over the full macro height, so Metal5 stripes run over the SRAMs and connect
to them. ``VDD`` and ``VDDARRAY`` of each SRAM both go to the block's ``VDD``.
The Metal5 stripes over the SRAMs are kept narrow and few, because the same
layer carries the east-west signals across the rows. The block's supply pins
are on TopMetal1, and TopMetal2 is left to the chip.

Static IR drop must be 3% or less on each rail, which is 36 mV at 1.2 V. The
limit covers the drop inside the block, from the TopMetal1 pins to the cells.
The chip's own grid above those pins adds its drop on top and is budgeted at
chip level.

Timing budgets
--------------

``clk`` runs at 140 MHz (7.14 ns) and ``pclk`` at 50 MHz, asynchronous to it.
The uncertainty is 0.21 ns for setup and 50 ps for hold. Setup is met at the
slow corner (1.08 V, 125 C) with OCV, and hold at the slow and fast corners.
The SRAM's fast Liberty is characterized at -55 C rather than the cells'
-40 C, and we use that pair as the nearest the kit offers. Paths between
``clk`` and ``pclk`` are bounded at one core period by the specification's
limit, not cut.

Ports
~~~~~

Every port is registered at the block edge, except the clocks, resets, test
pins, ``tor_tx_ready``, and ``mem_rdata`` and ``mem_rcheck``, whose syndrome is
formed ahead of the input register, so each other port path is one flip-flop
and a short wire.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Interface
     - Outside the block
     - Left in the block
     - Note
   * - Memory port (``mem_*``)
     - 2.5 ns
     - 4.43 ns
     - Registers at the south channel mouth
   * - Torus port (``tor_*``)
     - 2.9 ns
     - 4.03 ns
     - Registers at the north channel mouth
   * - Sequencer (``seq_*``)
     - 3.6 ns
     - 3.33 ns
     - Registers at the west edge
   * - APB (``apb_*``)
     - 8.0 ns
     - 11.79 ns
     - ``pclk`` period of 20 ns

The figure left in the block is the period less the outside budget and the
setup uncertainty. On outputs it includes the clock insertion delay.

``tor_tx_ready`` is the exception. It drives the load enable of the send
register and the pop of the send queue in the same cycle, without a register.
With a registered ready the block would see only the previous cycle's ready
when it loads the next word, so it would lose or repeat a word, or send only
every other cycle. The requirements ask for one send per cycle. The path has
the 4.03 ns left after the torus budget, and the send register and queue are
placed at the north channel mouth next to the pin.

SRAM read path
~~~~~~~~~~~~~~

The SRAM read in cycle 2 is among the tightest paths of the design, because
the SRAM itself takes about 5.3 ns of the 7.14 ns period.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Basis
   * - Period
     - 7.14
     - specification
   * - Setup uncertainty
     - -0.21
     - specification
   * - ``B_CLK`` to ``B_DOUT``, slow corner, 0.1 ns clock slew, 10 fF
     - -5.32
     - kit
   * - 5% late derate on the SRAM access
     - -0.27
     - estimate
   * - Setup of the capture flip-flop, slow corner
     - -0.34
     - kit
   * - Left for the wire to the capture register and clock skew
     - 1.00
     -

This is why the capture registers sit beside the data pins and why the SRAM
clocks may run early. Any early SRAM clock adds directly to the last line.

Hold on the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner and realistic slews, ``A_DIN`` needs 1.03 to 1.07 ns of hold
and the addresses 0.85 to 0.95 ns, so we budget 1.0 to 1.07 ns for every driven
SRAM input. With 50 ps of hold uncertainty and about 0.4 ns of clock-to-output
in the launching flip-flop, each pin needs about 0.7 ns of added delay, or one
to two delay cells (estimate). About 50 inputs of each SRAM are driven
(address, data and enables), so about 400 pins need repair. ``A_BM`` is tied
high and needs none.

The hold cells go after the branch to each copy. The write data of a lane
leaves the same registers that feed the bypass, and delay on the common part
of the net would land in the bypass path. At the fast corner the SRAM hold
is about 0.4 ns, and the cells added for the slow corner are checked there
too.

Wire estimates
~~~~~~~~~~~~~~

Placement, the tree and global route repair on estimated wires, and only the
routed ECO sees extracted ones. The estimates must therefore read like the
extraction, or the ECO gets the repair that belonged to placement. We fit
them to the extracted slow-corner SPEF of a routed layout (run 009, on the
run 008 route). For each net over 20 um, the router's wire length per layer
and its via count are set against the net's extracted capacitance and its
summed resistance, and a least-squares fit gives a figure per layer and per
via (``flow/reports/layer_fit.py``).

.. list-table:: Fit on 20,250 nets of the run 008 route, capacitance at the extraction rules' nominal scale
   :header-rows: 1

   * - Layer
     - C (fF/um)
     - R (ohm/um)
   * - Metal2
     - 0.112
     - 0.435
   * - Metal3
     - 0.158
     - 0.440
   * - Metal4
     - 0.123
     - 0.435
   * - Metal5
     - 0.177
     - 0.440
   * - Via1 to Via4
     -
     - 20 a via

The extraction scales capacitance by 1.12 at the slow corner and 0.88 at the
fast one, and ``flow/rc.tcl`` scales the estimates the same way in sessions
that hold both corners. Resistance is the same at every corner. Placement has
only one figure for all signal wires. It takes the layers in the proportion
of the routed wire (0.70 mm Metal2, 1.09 Metal3, 0.38 Metal4, 0.82 Metal5,
in metres), which gives 0.148 fF/um and 0.438 ohm/um. The clock tree's wires
are estimated as Metal4.

A single fit cannot follow every net. Long nets on Metal5 run in full bundles
and carry about 10% more capacitance than the fit (0.195 against 0.177 fF/um
over 600 um), and on an X1 driver at a slew of 2 ns that 10% costs several
tenths of a nanosecond. Repair therefore keeps 20% below the Liberty slew and
capacitance limits at every stage. An X1 cell reached the 2.51 ns slew limit
on about 900 um of extracted Metal5, so every wire over 600 um is buffered.
The remaining median gap at global route, 0.10 ns, is the setup margin of the
repair after the tree.

The sky130 reference
--------------------

The sky130 design is the reference and is only synthesized, at its original
85 MHz (11.76 ns). It uses the same RTL, with per-kit wrappers in
``rtl/sky130`` for the register-file SRAM and the clock gate. The SRAM is the
kit's 1RW+1R 256x32 macro (``sky130_sram_1kbyte_1rw1r_32x256_8``), written on
its read-write port and read on its read port. It takes the address at the
rising edge and drives read data after the falling edge. The capture register
takes that data at the next rising edge, so read data is captured at the end
of cycle 2 on both kits. The synthesis must leave no unmapped cells.

Both netlists run the full testbench, and their port values are compared in
every cycle. They must match cycle for cycle. Constraints, floorplan and pin
order are written new for IHP, and nothing from the sky130 layout carries
over.

Metal-only changes
------------------

After masks are made, a small change of function goes into the metal and via
layers alone, on the spare clusters that placement leaves within reach of
every register. Release 1.3, STATUS.ECC_CORRECTED with ID 0x44500003, was
the first.

The checkout holds the frozen design, the RTL, model, testbench, cases and
specification of release 1.2 (ID 0x44500001), and make builds its layout in
``build/diopside`` as for any release. The change itself is kept apart, in
``eco/``. ``eco/diopside_eco1.patch`` is one unified diff of every text file
that the change touches: ``rtl/apb_regs.sv``, the model, the bench, the case
generator, the apb, memport and resets cases and ``doc/interface.rst``. make
copies those paths into a scratch folder, applies the patch there with GNU
patch (``-p1 --fuzz=0``) and writes the result to
``build/diopside_eco1/source`` file by file (``eco/apply_patch.py``). The
script fails on any reject, fuzz or offset. A patch that applied loosely
could change the copy at a place that was never checked, so once the frozen
files move, the patch has to be written again.

The copy's RTL is synthesized for IHP (``build/diopside_eco1/synth.v``) and
for sky130 (``build/diopside_eco1_sky130/synth.v``). The IHP netlist is the
target of the equivalence check, and the sky130 one is compared with the
patched layout's netlist cycle by cycle. The layout patch starts from
``build/diopside/final.odb`` of the same build, whose checksum view equals
release 1.2's, so it starts from the released masks. The stages and their
settings are in ``eco/eco.mk``.

The patch script (``eco/eco_patch.tcl``) is written by hand from the
difference between the two synthesized netlists. Three registers are new
(``bus_write_data[5]`` and ``request_data[5]`` in ``pclk``,
``status[5]`` in ``clk``). Their next-state logic and the new terms of
``snapshot[5]`` and ``apb_prdata[1]`` reuse nets of release 1.2 that carry
the same function for bit 4 (the inverted ``start_request``, the inverted
clear enable, the CORRECTED and UNCORRECTABLE selects, the ID response term),
so each needs one to three spare gates. A spare flip-flop becomes a register
under the RTL name, takes its clock from a nearby leaf with room under the
fanout limit of 8, its reset from the register's own tree or from a spare
inverter with its input tied low, and joins a scan chain of its domain.
Sign-off's equivalence check then proves the patched netlist against the
copy's synthesized netlist.

Only the changed nets are routed, in Metal1 to Metal3, and every other net is
made a special net with its own shapes, so the router neither moves nor
reroutes it (``eco/eco_hold.py``, ``eco/eco_route.tcl``). Their routing is
spliced into the patched DEF (``eco/eco_final.tcl``). A changed net that had
wires above Metal3 in release 1.2 would lose them, so the stage fails on
one. An antenna violation fails too, since a diode is a base-layer cell.
Spare pins under the Metal2 wires of their neighbours have no access, so a
tied XNOR or NOR can stand in for an inverter.

The level ``diopside_eco1`` signs off the patched part. Its design is the
copy's RTL, bench (with ``+cases=`` pointing at the copy's cases),
specification and model, and its limits are the block's, in a locked file of
their own. Its ``[frozen]`` table starts from ``build/diopside/final.odb``
and keeps the base layers, the pins, the pin order, the outline and the
layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2. The frozen check's figures are held by goals, whose bounds are
the plan of this change:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 3 to 3
     - the three spare flip-flops renamed to ``apb_regs.bus_write_data[5]``,
       ``apb_regs.request_data[5]`` and ``apb_regs.status[5]``
   * - ``cells_removed``
     - 3 to 3
     - the same three under their spare names
   * - ``cells_resized``
     - at most 0
     - the eleven spare gates and the spare ``buf_4`` that becomes the port
       buffer of ``apb_pwdata[5]`` are only reconnected
   * - ``cells_moved``
     - at most 0
     - every cell keeps its place, since the base layers are kept
   * - ``nets_rerouted``
     - 38 to 38
     - the nets of the patch's connection list, routed again in Metal1 to
       Metal3, with every other net held

A 160 MHz speed grade
---------------------

Release 2.0 keeps the function of release 1.3, the outline, pins, SRAMs
and the latency of every operation, and closes at 6.25 ns. Its constraints
are ``flow/diopside.sdc`` and ``flow/diopside_shift.sdc``, which
``flow/sdc_period.py`` writes from release 1.3's pair in
``reference/release-1.3/flow`` at ``CORE_PERIOD_NS``. ``clk`` runs at 6.25 ns,
crossings and reset assertion are bounded at that period, and each outside
budget keeps its share of the period, rounded up to 10 ps. The scan ports in
``func`` take the memory port's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Interface
     - 140 MHz
     - 160 MHz
   * - Memory port and scan in ``func``
     - 2.5 ns
     - 2.19 ns
   * - Torus port
     - 2.9 ns
     - 2.54 ns
   * - Control word and flags
     - 3.6 ns
     - 3.16 ns
   * - APB, against ``pclk`` at 20 ns
     - 8.0 ns
     - 8.0 ns

Run 039 timed release 1.2's routed layout with these constraints. Setup
missed by 0.636 ns at the slow corner on 289 endpoints in six classes: the
ECC path from the memory port to the error counters, operand to FMA stage 1,
the FMA's own stages, the seed table, the operand stage into the condition
stack, and ``tor_tx_ready`` into the send registers. Their wires cost 29 to
51% of the delay, through repair buffers sized for 7.14 ns and through
distance, since the torus buffers filled the band west of the middle and
pushed lane 1's pipe 1.1 mm east of the operand stage. The same netlist
placed again with the new constraints met 6.25 ns at global route with
+0.048 ns, so the part can close, but with no margin. We take the margin
from the RTL within the fixed latency, from the placement and from the
clock tree.

RTL within the fixed latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every change keeps each register's cycle at the ports. A register added
inside a pipe carries only what already moved in that cycle, the write slot
of every operation stays cycle 15, and forwarding still compares addresses
one cycle ahead.

* FMA. The arithmetic now runs through stages 1 to 9 and only stages 10 and
  11 delay the packed word. Stage 1 keeps unpacking, the exponents, the
  seeds, the Booth rows and two compressor levels. Stage 2 takes levels 3
  to 6 and the alignment of c. Stage 3 adds the low 38 bits and the carry
  of the high half, stage 4 the high bits and the magnitude, stage 5 counts
  leading zeros, stage 6 shifts, stages 7 and 8 round and stage 9 packs.
  This costs 321 flip-flops a lane.
* Memory port. The syndrome is formed from ``mem_rdata`` and ``mem_rcheck``
  ahead of the input register and registered with the data, so cycle 1 only
  classifies it. The events keep their cycle.
* Seed table and stage 1. Each lane has its own copy of the operation kind
  and of the valid bit, placed with its pipe.
* Condition stack. The condition is tested on each of the four forwarding
  candidates of read a in both lanes, and the registered source code and the
  swap bit select the result.

Placement
~~~~~~~~~

The die, core, SRAM rows and pins are release 1.3's. The registers are
placed in regions drawn against the data flow (``flow/regions.tcl``):

* the send register and every register that ``tor_tx_ready`` loads (the
  queue's read select, count and grants and ``tor_tx_valid``) at the north
  pins, so that the pop, which has 3.50 ns inside the block (6.25 - 2.54 -
  0.21), stays short;
* the memory port's check, the error counters and STATUS at the south pins;
* the operand stage in the middle of the band, lane 0's pipe below it and
  lane 1's above it, each with its copies of the valid and kind registers;
* APB at the west edge, the receive buffer's entries at the west end and the
  send queue's entries at the east end, on the store copies' side.

Only registers keep their RTL names after synthesis, so a region holds
registers, and its box is their area over ``REGION_FILL`` (0.35), which
leaves room for their logic. The placer's own regions are hard fences for
their members alone, and in this build they read every region's free area as
negative, so the registers are instead spread over their boxes after the
initial placement, and the timing-driven placement starts from there.

Clock tree
~~~~~~~~~~

The SRAM read into the capture register has no logic and 5.57 ns of access
at slow, so only the clock moves it. The tree puts buffers after each
capture clock gate until its registers sit ``CAPTURE_CLOCK_DELAY`` (0.3 ns)
after the SRAM's clock pins, and global route keeps that offset when it
aligns the clock groups. The capture registers' path on to the operand stage
and the read's hold both have the room. With 5% OCV on a 2.6 ns insertion,
about 0.26 ns of the offset is lost between the two branches, so the gain on
the read is smaller than the offset.

Measured gains
~~~~~~~~~~~~~~

Run 043 measured each change by the class of its worst path at the slow
corner, against the estimate of run 039. Synthesis is without wires and
with ideal clocks, and each placement starts from the regions above.

.. list-table::
   :header-rows: 1
   :widths: 34 11 17 19 19

   * - Class
     - Estimate (ns)
     - Synthesis, 1.3 to 2.0 (ns)
     - Placement, 1.3 to 2.0 (ns)
     - Global route, run 039's trial to 2.0 (ns)
   * - Memory port ECC to the counters
     - 1.0
     - +1.617 to +3.450
     - -0.043 to +1.656
     - +0.106 to +1.214
   * - FMA stages
     - 1.5
     - +2.543 to +3.273
     - +0.428 to +1.113
     - +0.074 to +0.454
   * - Operand to FMA stage 1
     - 0.35 and 0.8
     - +2.400 to +3.205
     - +0.071 to +1.312
     - +0.121 to +0.892
   * - Seed table
     - 0.5
     - +2.903 to +3.049
     - +0.595 to +1.045
     - +0.126 to +0.587
   * - Operand stage to condition stack
     - 0.5
     - +3.684 to +4.029
     - +1.021 to +2.115
     - +0.142 to +1.537
   * - ``tor_tx_ready``, send register and pop
     - 0.3
     - no RTL change
     - +0.051 without regions to +1.020
     - +0.127 to +0.688
   * - SRAM read to capture register
     - 0.3
     - no RTL change
     - +0.168 to +0.167
     - +0.048 to +0.171

The FMA change reached about half of its estimate, since synthesis maps the
FMA for area whatever its target and the rounding stages now bind over 1.15
mm. The SRAM read gained about 0.12 ns of the 0.3 ns offset, because OCV
takes about 0.26 ns of any offset between two branches of a 2.6 ns tree, and
a larger offset would push the latest capture registers past the skew
window. At global route the worst classes became the memory inputs into the
syndrome register (+0.140 ns), whose 72-input XOR tree now sits behind the
2.19 ns input budget, and the SRAM read (+0.171 ns).

Measured
--------

The first synthesis and the signed-off layout (run 008 in ``runs/``) set
the figures that the plan estimated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Measured
   * - Logic cells, buffers and ties aside
     - about 29,000
     - 27,401 at ``RX_DEPTH`` 24 (26,020 at 16)
   * - Flip-flops
     - about 4,800
     - 5,677
   * - fma, each lane
     - 8,500
     - 8,349 and 8,317
   * - torus_port
     - 2,600 at depth 16
     - 5,190 at depth 24
   * - operand_stage
     - 1,800
     - 2,447
   * - Cell area at the start, scan flip-flops and ties included
     - about 600,000 um2
     - 611,525 um2
   * - Die and core
     - about 3,250 x 810 um core
     - die 3417.12 x 854.28 um, core 3356.64 x 793.80 um
   * - SRAM channel
     - about 430 um
     - 545 um, since the cells grew
   * - ``clk`` latency spread over every sink, SRAM pins included
     - 0.6 ns or less
     - 0.479 ns at slow
   * - Static IR drop
     - 3% or less
     - 0.16%
   * - Setup slack at slow after the routed ECO
     - 0 or more
     - +0.027 ns

The receive buffer and the operand stage came out larger than planned. The
buffer's head multiplexer and the eight forwarded reads map to NAND trees, and
the depth was raised to 24 to come nearest the planned cell count. The SRAM
channel widened to 545 um with the cell area.

References
----------

* MAD reference: "MAD, a floating-point unit for massively parallel
  processors".
* APEmille reference: "APEmille".
