042 Main moves to the 160 MHz part
==================================

Main now carries release 2.0. Release 1.3's patch is folded into the RTL,
model, specification and generator, the testbench and cases are the locked
ones for the new part, and the level ``diopside_f160`` replaces the two
140 MHz levels. The figures below come from the checkout that lands this
record, on an idle machine, with ``build/`` empty at the start.

Folding the patch
-----------------

``patch -p1 --fuzz=0`` applied ``eco/diopside_eco1.patch`` to the checkout
with no fuzz or offset. Taking the locked files afterwards changed nothing
in ``tb/`` or ``tests/cases/``, so the locked bench is the patched one.
``tests/gen_cases.py`` writes all ten case files byte for byte, and
``tests/sources_intact.sh`` now checks that in CI (it fails on a copy with
one line of ``cond.hex`` changed, and on a reference folder with one
character of ``fma.sv`` changed).

First synthesis at 6.25 ns
--------------------------

Synthesis with ABC's target at 6,250 ps took 18 seconds and gives the same
logic count as release 1.3 at 7.14 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Count
     - 6.25 ns
     - Release 1.3 (run 034)
   * - Logic cells
     - 27,347
     - 27,347
   * - Buffers, ties, SRAMs
     - 1,649, 37, 8
     - 1,671, 37, 8
   * - All synthesized cells
     - 29,041
     - 29,063

The logic count stays well below 32,000, so ``RX_DEPTH`` stays 24. The
sky130 reference of the same RTL has 31,748 logic cells and nothing
unmapped (``check -mapped`` reports 0 problems).

Placement at 6.25 ns
--------------------

The floorplan now takes release 1.3's die from ``DIE_SIZE`` (3417.12 x
854.28 um, margin 30.24 um) instead of sizing it from the netlist, and the
floorplan check compares the die with it. The cells take 51.8% of the core
at the start. With release 1.3's RTL and regions, placement at 6.25 ns has
one failing endpoint (``runs/042-classes-place.txt``, ``make
classes_place``):

.. code-block:: text

   setup_slow: 12523 endpoints, WNS -0.017 ns, TNS -0.017 ns, 1 failing
   memory port and ECC                                     245      1   -0.017   -0.017
   input: tor_tx_ready, send register and queue pop         78      0    0.000    0.051
   SRAM read to capture register                           256      0    0.000    0.168
   operand to FMA stage 1                                  370      0    0.000    0.171
   FMA stages 1 to 11                                     1462      0    0.000    0.227

This is the starting point that the RTL changes and the new regions are
measured against. The clocks are still ideal at placement, so the launch,
capture and start columns of the report's path table are not meaningful
there.

CI
--

``make -j3 --output-sync=target ci`` passed in 3 minutes 42 seconds: lock,
design, bench (10 runs), coverage and mutants of ``diopside_f160`` at
6.25 ns, the bench again at 7.14 ns (``tests/period_sweep.py``, clear races
16 of 16 in each of the three cycles), synthesis, floorplan, scan, grid and
placement with the floorplan check, early sign-off of both levels (sdc,
constrained and exceptions pass) and the own short checks. Mutant 96
(``fma_kind`` without reset) survives as before and is equivalent.

Not run
-------

No stage after placement ran, and no layout check, netlist compare or
gate-level run was made on this state.
