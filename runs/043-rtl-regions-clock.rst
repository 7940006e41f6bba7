043 RTL, regions and clock at 6.25 ns, to global route
=====================================================

This run measures the plan's RTL changes, the register regions and the
capture clock offset of the 160 MHz part, each against the estimate of run
039, and takes the layout to global route. The layout figures come from
``build/diopside_f160`` at commit c939292. The placements that isolate the RTL
changes were made with the same flow in ``build/t_base`` (release 1.3's RTL
from ``reference/release-1.3``) and ``build/t_units`` (the RTL of 65f73a0,
before the FMA change), with ``RTL_LIST_IHP`` pointing at those sources.

RTL changes and their proofs
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - What it does
     - Proof of the same function
   * - FMA stages
     - Arithmetic over stages 1 to 9, third compressor level in stage 2, 321
       more flip-flops a lane
     - ``tests/fma_compare.sh``: 10,000,000 cycles equal to release 1.3's
       fma; four broken copies fail
   * - Memory port ECC
     - Syndrome from ``mem_rdata`` and ``mem_rcheck`` ahead of the input
       register
     - ``tests/equiv_release.sh``, k-induction (k = 5)
   * - Seed table and stage 1
     - A copy of the operation kind and of the valid bit in each lane
     - ``tests/equiv_release.sh``, k-induction (k = 18)
   * - Condition stack
     - The condition tested on each forwarding candidate, then selected
     - ``tests/equiv_release.sh``, PDR
   * - Whole design
     - All of the above
     - ``make compare``: RTL and ``synth.v`` equal to release 1.3's RTL over
       1,003,678 cycles of the random stream and the ten bench runs; the
       netlist with one FMA register a cycle late fails at clk cycle 461

The locked bench passes at 6.25 and 7.14 ns, with coverage and mutants (the
equivalent control mutant, ``fma_kind`` without reset, survives as before).
Synthesis gives 27,530 logic cells and 53.4% of the core at the start
(27,347 and 51.8% for release 1.3's RTL), so ``RX_DEPTH`` stays 24.

Gains by class
--------------

Slack (ns) of each class's worst path at the slow corner. Synthesis is
without wires, with ideal clocks. Each placement has the regions below.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 9 9 9 9 10 9

   * - Class
     - Estimate
     - Synth, 1.3
     - Synth, 2.0
     - Place, 1.3
     - Place, 65f73a0
     - Place, 2.0
     - Global route, 2.0
     - Run 039 trial, global route
   * - Memory port ECC to the counters
     - 1.0
     - 1.617
     - 3.450
     - -0.043
     - 1.723
     - 1.656
     - 1.214
     - 0.106
   * - FMA stages
     - 1.5
     - 2.543
     - 3.273
     - 0.428
     - 0.274
     - 1.113
     - 0.454
     - 0.074
   * - Operand to FMA stage 1
     - 0.35
     - 2.400
     - 3.205
     - 0.071
     - 0.459
     - 1.312
     - 0.892
     - 0.121
   * - Seed table
     - 0.5
     - 2.903
     - 3.049
     - 0.595
     - 0.647
     - 1.045
     - 0.587
     - 0.126
   * - Operand stage to condition stack
     - 0.5
     - 3.684
     - 4.029
     - 1.021
     - 2.073
     - 2.115
     - 1.537
     - 0.142
   * - ``tor_tx_ready``, send register and pop
     - 0.3
     - 2.175
     - 2.049
     - 0.897
     - 1.009
     - 1.020
     - 0.688
     - 0.127
   * - SRAM read to capture register
     - 0.3
     - 0.320
     - 0.320
     - 0.167
     - 0.168
     - 0.167
     - 0.171
     - 0.048

The memory port, operand and condition changes reach or pass their
estimates at placement. The FMA change gains 0.84 ns at placement against
1.5 estimated: synthesis gains 0.73 ns, since ABC maps the FMA for area
whatever its target, and the new worst FMA path runs through the rounding
stages over 1.15 mm. The seed table gained nothing from the kind copies alone
(65f73a0), because they stayed beside the control block. Synthesis then gave
the FMA's stage 1 a valid gate on b's Booth bits, and ``control.fma_valid``
became the worst class at global route (+0.107 ns, 1,375 um from lane 1's
stage 1). Each lane now has its own valid register, and the placement puts
each lane's valid and kind copies at the middle of its stage 1 registers
after global placement, which took that class to +0.269 ns.

Regions
-------

The regions of ``flow/regions.tcl`` were first given to the placer as its own
groups. It read every region's free area as negative (target densities of
-0.04, -0.36 and -0.92) and diverged (GPL-0305), so the regions only seed the
placement: their registers are spread over their boxes after the initial
placement. Holding five regions' registers fixed through the timing-driven
placement (a second trial) left the memory port 0.244 ns short, since the
registers sat in name order. With seeds alone, the receive entries stay at
the west end and the send registers near the north pins, but the placer moves
the send queue's entries to the middle north of the band and lane 1's pipe to
the east end (``runs/043-grt.png``: receive and send entries magenta, lane 0
orange, lane 1 yellow, operand stage blue, memory port green, worst paths
red). Release 1.3's RTL placed with and without the seeds gave -0.043 and
-0.017 ns, and the pop of ``tor_tx_ready`` went from +0.051 to +0.897 ns.

Clock
-----

The tree now puts buffers after a capture clock gate until its registers sit
0.3 ns after their SRAM's clock pins, and global route aligns each capture
group to its SRAM's actual arrival, after the SRAMs' own trim buffers. The
SRAM read went from +0.069 to +0.171 ns with the second change. The offset
is counted on late arrivals, and with 5% OCV the capture register's early
arrival loses about 0.26 ns of it, while a larger offset would take the
latest capture registers past the skew window. The ``clk`` spread over every
sink is 0.502 ns at global route (limit 0.6).

Global route
------------

Setup +0.140 ns at slow (worst class: memory inputs into the syndrome
register, +0.140 ns), hold +0.105 ns at slow and +0.041 ns at fast, no
overflow (Metal2 49%, Metal3 48%). The class table is
``runs/043-classes-grt.txt``.

Not run here
------------

Detailed routing, extraction and sign-off of this layout are in the next
run record. No gate-level run of the final netlist was made here.
