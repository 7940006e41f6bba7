Diopside interface
==================

Diopside executes one 96-bit control word per cycle of ``clk`` on two FP32
lanes. This document gives everything that is visible at the ports and in the
registers, and is the reference for the testbench and the Python model
(``model/diopside_model.py``). Cycle numbers count from the cycle in which a
word is on ``seq_cw`` (cycle 0). Every port is registered at the block edge,
except the clocks, resets, test pins, ``tor_tx_ready``, and ``mem_rdata`` and
``mem_rcheck``, whose syndrome is formed ahead of the input register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 160 MHz (140 MHz for release 1.3)
   * - ``rst_n``
     - in
     -
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     -
     - APB reset, active low, asserted asynchronously
   * - ``seq_cw[95:0]``
     - in
     - clk
     - Control word
   * - ``seq_flags[7:0]``
     - out
     - clk
     - Sequencer flags
   * - ``mem_rdata[63:0]``, ``mem_rcheck[7:0]``
     - in
     - clk
     - Load data and its check byte, in cycle 0 of a load word
   * - ``mem_wdata[63:0]``, ``mem_wcheck[7:0]``
     - out
     - clk
     - Store data and its check byte, in cycle 5 of a store word
   * - ``mem_wstrb[1:0]``
     - out
     - clk
     - Store strobes, bit 0 for lane 0 (``mem_wdata[31:0]``)
   * - ``tor_tx_data[63:0]``, ``tor_tx_valid``
     - out
     - clk
     - Send port
   * - ``tor_tx_ready``
     - in
     - clk
     - Send port ready, used in the same cycle (not registered)
   * - ``tor_rx_data[63:0]``, ``tor_rx_valid``
     - in
     - clk
     - Receive port
   * - ``tor_rx_ready``
     - out
     - clk
     - Receive port ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[7:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode, 0 in functional operation
   * - ``scan_in[8:0]``
     - in
     -
     - Scan chain inputs (eight chains in ``clk``, chain 8 in ``pclk``)
   * - ``scan_out[8:0]``
     - out
     -
     - Scan chain outputs, 0 in the RTL and connected at scan insertion

Control word
------------

The word has no decoder. Its fields drive the units directly, and an all-zero
word is a no-op.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``ra``
     - Operand a register
   * - 15:8
     - ``rb``
     - Operand b register
   * - 23:16
     - ``rc``
     - Operand c register
   * - 31:24
     - ``rs``
     - Register that is stored or sent
   * - 39:32
     - ``rd``
     - Destination register
   * - 42:40
     - ``op``
     - 0 none, 1 FMA, 2 reciprocal seed, 3 inverse-root seed, 4 load,
       5 receive, 6 and 7 none
   * - 43
     - ``we``
     - Write ``rd`` (ignored when ``op`` is none)
   * - 45:44
     - ``swap_a``
     - Bit 44 for lane 0, bit 45 for lane 1: the lane takes ``ra`` from the
       other lane's register file
   * - 47:46
     - ``swap_b``
     - The same for ``rb``
   * - 49:48
     - ``swap_c``
     - The same for ``rc``
   * - 51:50
     - ``neg_p``
     - Per lane, negate the product a*b
   * - 53:52
     - ``neg_c``
     - Per lane, negate c
   * - 54
     - ``store``
     - Store ``rs`` of both lanes on the memory port
   * - 55
     - ``send``
     - Send ``rs`` of both lanes on the torus port
   * - 57:56
     - ``cond_op``
     - 0 none, 1 push, 2 pop, 3 invert the top entry
   * - 60:58
     - ``cond_test``
     - Test pushed by a push: 0 true, 1 a < 0, 2 a = 0, 3 a <= 0,
       4 a > 0, 5 a /= 0, 6 a >= 0, 7 false
   * - 95:61
     - reserved
     - Must be 0, not read

A word may combine an operation, a store, a send and a condition operation.
Store and send read the same register ``rs``, and a word with both bits set
sends and stores the same 64 bits.

Pipeline and timing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - 0
     - The word is on ``seq_cw``. A load's data is on ``mem_rdata`` and
       ``mem_rcheck``. Both are captured at the end of the cycle.
   * - 1
     - Read addresses reach all eight SRAM copies. A receive takes the head of
       the receive buffer. A load's check byte is decoded.
   * - 2
     - SRAM read. Read data is captured beside each copy.
   * - 3
     - Operand stage: forwarding, swap, sign flip, load or receive data,
       condition test and condition-stack operation.
   * - 4
     - The store word is encoded. A send word enters the send queue at the end
       of the cycle.
   * - 5
     - A store is on ``mem_wdata``, ``mem_wcheck`` and ``mem_wstrb``.
   * - 4 to 14
     - Arithmetic stages E1 to E11. E11 rounds into the result register.
   * - 15
     - The result register drives the bypass and the SRAM write ports. The
       write takes place at the end of cycle 15.

Every operation writes its result in cycle 15, so each lane's write port has
exactly one writer. An instruction issued 12 or more cycles after its producer
sees the producer's result.

Outside a store cycle ``mem_wstrb`` is 0 and ``mem_wdata`` and ``mem_wcheck``
hold their last values.

Register writes and forwarding
------------------------------

A lane writes ``rd`` when ``op`` is not none, ``we`` is 1 and the lane's mask
is 1. Each lane has 256 registers, held as four SRAM copies (a, b, c and s)
that are written together.

In the operand stage each of the four reads (a, b, c, s) in each lane takes
the newest of these sources whose address equals the read address and whose
write is enabled in that lane:

#. the result register (distance 12),
#. write-back register 1 (distance 13),
#. write-back register 2 (distance 14),
#. the SRAM data captured in cycle 2.

The SRAMs return undefined data when one address is written and read in the
same cycle, which happens at distance 14. That data is never used, because
write-back register 2 then matches. A masked writer never matches, so the next
older enabled writer, or the SRAM, supplies the value.

Shadow-read rule
----------------

Microcode never reads a register (as ``ra``, ``rb``, ``rc``, ``rs`` or through
a condition test, which reads ``ra``) that one of the 11 words before it
writes, counting every word placed on ``seq_cw`` whether it executes or not.
A word writes a register when its ``op`` is not none and ``we`` is 1, in
either lane, masked or not. The model stops with an error on such a read,
unless a directed test allows it. The RTL then returns the register as written
by the words 12 or more before, which the model also gives when allowed. With the rule kept,
no-op words can be inserted anywhere without changing any result.

Operand stage
-------------

For lane L the operands are

* a: register ``ra`` of lane L, or of the other lane when ``swap_a[L]`` is 1,
  with its sign inverted when ``neg_p[L]`` is 1,
* b: register ``rb`` of lane L, or of the other lane when ``swap_b[L]`` is 1,
* c: register ``rc`` of lane L, or of the other lane when ``swap_c[L]`` is 1,
  with its sign inverted when ``neg_c[L]`` is 1.

The condition test and the seed operations see a before the sign flip. A
complex multiply-add ``z += x*y`` with x in r1 (lane 0 real part, lane 1
imaginary part), y in r2 and z in r3 takes two words:

#. ``r4 = r1*r2 + r3`` with ``swap_a`` = 2, so lane 0 computes
   ``xr*yr + zr`` and lane 1 ``xr*yi + zi``,
#. ``r3 = r1*r2 + r4`` with ``swap_a`` = 1, ``swap_b`` = 3 and ``neg_p`` = 1,
   so lane 0 computes ``-xi*yi + r4`` and lane 1 ``xi*yr + r4``.

The second word is issued 12 words after the first. Interleaving twelve such
pairs gives one complex multiply-add every two cycles.

Arithmetic
----------

Numbers are IEEE single precision with these conventions. An operand with
exponent field 0 is a zero of its sign. An operand with exponent field 255 is
of class INF, whatever its fraction.

FMA computes ``(-1)^neg_p * a * b + (-1)^neg_c * c`` exactly and rounds once to
24 significant bits, to nearest with ties to even, with an unbounded exponent.
Then:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - a, b or c is of class INF
     - ``{s, 8'hFF, 23'h0}``, with s the sign of the product term if a or b
       is of class INF, else the sign of the c term
   * - rounded magnitude at least 2^128
     - ``{s, 8'hFF, 23'h0}`` with the sign of the result
   * - rounded magnitude below 2^-126
     - zero with the sign of the rounded result
   * - exact result zero
     - +0, or -0 when the product term and the c term are both -0
   * - otherwise
     - the rounded result

The product term's sign is ``sign(a) xor sign(b) xor neg_p``, also when a or b
is zero.

Reciprocal seed (``op`` 2) of a, with sign s, exponent field e and fraction f:

* e = 0: ``{s, 8'hFF, 23'h0}``,
* e = 255: zero with sign s,
* 253 - e < 1: zero with sign s,
* otherwise ``{s, 253 - e, R[f[22:16]], 15'h0}``.

Inverse-root seed (``op`` 3) of a:

* e = 0: ``{s, 8'hFF, 23'h0}``,
* s = 1 and e > 0: ``{1'b1, 8'hFF, 23'h0}``,
* e = 255 and s = 0: +0,
* otherwise ``{1'b0, 126 - floor((e - 127) / 2), Q[{e[0] == 0, f[22:17]}], 15'h0}``.

The index of Q is 7 bits: bit 6 is 1 when the unbiased exponent e - 127 is
odd (e even), bits 5:0 are ``f[22:17]``. The tables hold the top 8 fraction
bits of the seed:

* ``R[i] = round(256 * (2 / (1 + (i + 0.5) / 128) - 1))``, i = 0 to 127,
* ``Q[i] = min(255, round(256 * (2 / sqrt(x) - 1)))``, with
  ``x = 1 + (j + 0.5) / 64`` for an even exponent and ``x = 2 + (j + 0.5) / 32``
  for an odd one, j = ``i[5:0]``.

``model/seed_tables.py`` computes both tables and writes the RTL's table file.
Both seeds have a relative error below 2^-7 for every normal input, so two
Newton steps reach single precision.

Load (``op`` 4) writes ``mem_rdata[31:0]`` to lane 0 and ``mem_rdata[63:32]``
to lane 1, after correction. Receive (``op`` 5) writes the low word of the
receive buffer's head to lane 0 and the high word to lane 1. Loads, receives,
stores and sends move the words unchanged.

Condition stack and masks
-------------------------

Each lane has a 16-entry stack of condition bits. The lane's mask is the AND of
all entries, and is 1 when the stack is empty. A word's own writes and strobes
use the mask from before its own condition operation. The test reads operand
a of the lane as delivered by the swap, before the sign flip, and compares it
with zero by sign and zero class. A value of class INF compares by its sign.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``cond_op``
     - Action in cycle 3
   * - 1 push
     - Push the test result. On a full stack the push is dropped and status
       bit COND_OVERFLOW is set.
   * - 2 pop
     - Remove the top entry. On an empty stack nothing changes and
       COND_UNDERFLOW is set.
   * - 3 invert
     - Invert the top entry (else branch). On an empty stack nothing changes
       and COND_UNDERFLOW is set.

Masks gate register writes and ``mem_wstrb`` per lane. Sends and receives are
never masked: a receive always pops, and only its register write is masked.

Memory port
-----------

The code is a (72,64) Hsiao SEC-DED code. Data bit j (0 to 63) has the column
H[j], which is the j-th entry of this list: the 56 eight-bit values with three
bits set, in increasing order, followed by the first 8 values with five bits
set, in increasing order. Check bit i is the XOR of the data bits j whose
column has bit i set. Check bit i on its own has the column ``1 << i``.

On a load the syndrome is the check byte computed from ``mem_rdata`` XOR
``mem_rcheck``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Action
   * - 0
     - None
   * - equal to H[j]
     - Data bit j is inverted (when MODE.ECC_CORRECT is 1), one corrected
       error is counted and STATUS.ECC_CORRECTED is set
   * - one bit set
     - The check byte was wrong, the data is used as it is, one corrected
       error is counted and STATUS.ECC_CORRECTED is set
   * - any other value
     - The data is used as it is, one uncorrectable error is counted and
       STATUS.ECC_UNCORRECTABLE is set

Errors are counted only for load words. A store drives ``mem_wdata`` =
``{rs of lane 1, rs of lane 0}``, ``mem_wstrb`` = the two lane masks, and
``mem_wcheck`` = the check byte of the whole 64-bit ``mem_wdata``. The check
byte is valid only when both strobes are 1. For a write with one strobe the
memory controller reads the word, corrects it, merges the strobed half and
encodes the result itself. A store word with both masks 0 drives ``mem_wstrb``
= 0 and still loads ``mem_wdata`` and ``mem_wcheck``.

Torus port
----------

Sends go through an 8-entry send queue to the send register, which drives
``tor_tx_data`` and ``tor_tx_valid``. A word moves on every ``clk`` edge at
which ``tor_tx_valid`` and ``tor_tx_ready`` are both 1. The send register is
loaded from the queue head whenever it is empty or ``tor_tx_ready`` is 1, so
with ``tor_tx_ready`` held at 1 one word leaves in every cycle. Words leave in
issue order. A send word that finds the queue full in cycle 4 is dropped and
sets TX_OVERFLOW.

Received words are taken on every edge at which ``tor_rx_valid`` and
``tor_rx_ready`` are both 1, into an input register, and move on into the
receive buffer of ``RX_DEPTH`` entries in the next cycle. ``RX_DEPTH`` may be
8 to 24. It is 24 by default, the value chosen at the first synthesis to come
nearest the planned cell count. ``tor_rx_ready`` is loaded at each edge with
``occupancy + input + taken - popped <= RX_DEPTH - 1``, where occupancy counts
the buffer, input the word in the input register, taken the word crossing at
this edge and popped a receive that takes the head at this edge. No word is
lost at one word per cycle. A receive from an empty buffer writes zero and sets
RX_UNDERFLOW.

Sequencer flags
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - READY
     - A word on ``seq_cw`` executes in a cycle in which READY is 1, and is
       taken as a no-op otherwise. READY is 0 in core reset and while the
       register file is cleared after it.
   * - 1
     - RX_GRANT
     - 1 in cycle t grants one receive word on ``seq_cw`` in cycle t+1.
   * - 2
     - TX_GRANT
     - 1 in cycle t grants one send word on ``seq_cw`` in cycle t+1.
   * - 4:3
     - ACTIVE
     - The lanes' masks after the condition operations of all words up to
       cycle t-4.
   * - 6:5
     - TEST
     - The lanes' result of the newest push that was not dropped, with the
       same timing as ACTIVE.
   * - 7
     - ERROR
     - The OR of STATUS bits 4:0, two cycles after the event.

A grant is used only in the cycle after it and lapses otherwise. The block
counts every grant as used until its word has passed cycle 1 (receive) or
entered the send queue (send). RX_GRANT is loaded with
``occupancy' - RX_GRANT - RX_GRANT(t-1) >= 1``, where occupancy' is the buffer
occupancy after the edge, so a single word in the buffer is granted, and a
buffer holding three or more words grants in every cycle. TX_GRANT is loaded
with ``8 - queue' - sends' - TX_GRANT - TX_GRANT(t-1) >= 1``, where queue' is
the queue occupancy after the edge and sends' counts the executing send words
that are in cycles 2 to 4 after the edge.
A sequencer that issues receives and sends only on grants never underflows the
receive buffer or drops a send, and can issue one of each per cycle.

Events and their cycles: RX_UNDERFLOW in cycle 1 of the receive,
ECC_UNCORRECTABLE and ECC_CORRECTED in cycle 1 of the load, COND_OVERFLOW and
COND_UNDERFLOW in cycle 3, TX_OVERFLOW in cycle 4. The STATUS bit is set at the
end of the event's cycle. An event in the cycle in which a write clears its bit
leaves the bit set. ECC_CORRECTED is set by the same event that counts a
corrected error, so a monitor can see that an error was corrected without
reading and clearing the count.

APB registers
-------------

Each transfer has at least one wait state, because the APB inputs and outputs
are registered. Registers in ``pclk`` answer after one wait state, or after
two for a transfer set up in the first ``pclk`` cycle after ``presetn`` rises.
Registers kept in ``clk`` are read and written through a handshake and answer
after at most six wait states, with ``clk`` at 85 to 160 MHz. Unmapped
addresses read 0 and answer with ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Address
     - Name
     - Access
     - Clock
     - Contents
   * - 0x00
     - ID
     - RO
     - pclk
     - 0x44500003. A write to ID is ignored and answered without
       ``apb_pslverr``.
   * - 0x04
     - MODE
     - RW
     - pclk
     - Bit 0 ECC_CORRECT, reset 1. Other bits read 0.
   * - 0x08
     - STATUS
     - RO, W1C
     - clk
     - Bits 0 RX_UNDERFLOW, 1 TX_OVERFLOW, 2 COND_OVERFLOW, 3 COND_UNDERFLOW,
       4 ECC_UNCORRECTABLE, 5 ECC_CORRECTED (sticky, write 1 to clear); bit 8
       READY (live). Other bits read 0.
   * - 0x0C
     - CORRECTED
     - RO
     - clk
     - Corrected errors, 16 bits, saturating. A write clears it.
   * - 0x10
     - UNCORRECTABLE
     - RO
     - clk
     - Uncorrectable errors, 16 bits, saturating. A write clears it.

ECC_CORRECTED exists from ID 0x44500003 on, in both kits. Parts that read
ID 0x44500001 (IHP release 1.2 and earlier, and the sky130 parts built
before it) read STATUS bit 5 as 0, so software checks ID before it relies on
the bit.

The value of a MODE write reaches the core through a handshake. Every load
whose cycle 0 begins at the fourth rising edge of ``clk`` after the end of the
write's transfer (the ``pclk`` edge at which ``apb_pready`` is 1 in the access
phase), or later, uses the new value, provided that the previous MODE write
ended at least 10 ``pclk`` cycles before. A write that ends less than 10
``pclk`` cycles after the previous one is used by every load whose cycle 0
begins at the fourth rising edge of ``clk`` after the tenth ``pclk`` edge after
its own end, or later. The block holds one pending value and sends it when the
handshake is idle, so the core always ends with the last value written.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect
   * - ``rst_n`` alone
     - Clears the pipeline, condition stacks, receive buffer, send queue and
       send register, STATUS and error counts. READY, the grants, TEST and
       ERROR are 0, and ACTIVE is 3 (empty stacks). ``tor_rx_ready``,
       ``tor_tx_valid`` and ``mem_wstrb`` are 0. The core's copy of MODE is
       kept. After release the register file is cleared to zero, one
       address a cycle. READY is 1 from the 258th rising edge of ``clk``
       after ``rst_n`` rises (the 256th in ``test_mode``). During the clear
       the grants follow their formulas, and words issued on them are
       no-ops. An APB access to a ``clk`` register that is waiting when
       ``rst_n`` falls, or that starts during the reset, completes with
       ``apb_pslverr`` and read data 0. An access that starts in the first
       four ``pclk`` cycles after ``rst_n`` rises may also complete with
       ``apb_pslverr`` and read data 0. An access whose acknowledge has
       already crossed to ``pclk`` when the reset arrives there completes
       normally.
   * - ``presetn`` alone
     - Clears MODE in ``pclk`` and the core's copy of it, both to their reset
       value, and ends any handshake. ``apb_pready`` is 0 during the reset.
       STATUS and the error counts are kept. A write to STATUS, CORRECTED or
       UNCORRECTABLE whose transfer ``presetn`` ends may or may not take
       effect. The core pipeline is not disturbed, except that every load
       whose cycle 0 begins at the fourth rising edge of ``clk`` after
       ``presetn`` falls, or later, uses the reset MODE.
   * - both
     - Everything above.

Each reset is asserted asynchronously in its own domain and released through a
two-flop synchronizer there. A reset that crosses to the other domain (the APB
block's view of the core reset, the core's view of the APB reset) is caught in
a flop that it sets asynchronously, passed through a two-flop synchronizer in
the receiving clock, and used there as a synchronous clear or abort, so that no
running logic sees it change inside a clock cycle. In ``test_mode`` the
internal resets follow ``rst_n`` and ``presetn`` directly, without the two-flop
synchronizers. With ``scan_en`` at 0 the block then works as in functional
operation, and each reset has the effects given above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two words write one register
     - Cannot meet: every result is written in its cycle 15, one per cycle.
   * - Read and write of one address in one cycle
     - The write-back register supplies the value (distance 14).
   * - Forwarding from a masked writer
     - The masked writer is skipped, and the next older enabled writer or the
       SRAM supplies the value.
   * - Read within 11 words of a write
     - Forbidden by the shadow-read rule.
   * - Receive on an empty buffer
     - Writes zero, sets RX_UNDERFLOW.
   * - Send on a full queue
     - The word is dropped, TX_OVERFLOW is set.
   * - Receive buffer full
     - ``tor_rx_ready`` is 0, the link holds its word.
   * - Condition stack full or empty
     - See the condition stack.
   * - Store with one strobe
     - ``mem_wcheck`` is not valid, the controller merges and encodes.
   * - APB access to a core register during core reset
     - Completes with ``apb_pslverr``.
   * - Two MODE writes in quick succession
     - The core ends with the later value.
