004 Routed flow to GDS, and the ECO rounds
==========================================

This is the first run of the whole chain in ``build/diopside`` (``make cts``,
then ``make gds views timing``), on the netlist of the current synthesis
(5,625 clk sinks). Runs 002 and 003 used a frozen earlier netlist in a scratch
folder, and we repeated the ECO there as the check of a second round.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Clock spread (ns)
     - Notes
   * - cts (placement parasitics)
     - -0.375 / -1.63
     - 0.026
     - 0.546
     - 354 hold buffers
   * - grt (fitted routed capacitance)
     - -0.228 / -0.53
     - 0.040
     - 0.478
     - 25 trim buffers, no overflow
   * - route
     -
     -
     -
     - 0 router markers, 0 antenna nets after 2 rounds
   * - final, extracted, before ECO
     - -1.221 / -18.2
     - -0.012 (fast)
     -
     -
   * - final, extracted, after one ECO round
     - -0.428 / -0.90
     - 0.022 (fast)
     -
     - 370 nets rerouted, 149 cells added

The ECO of this run left a chain of 25 ``rebuffer`` cells (``sg13g2_buf_1`` in
series, about 0.1 ns each) on the worst path, which it had built while
repairing on placement estimates:

::

    operand_stage.operand_a[57]_reg/Q -> _33516_ -> _33518_ -> rebuffer12268 ... rebuffer12244 -> ...
    setup WNS -0.428 ns, TNS -0.899 ns

The ECO now removes rebuffer chains of four or more cells before repair, and
repairs setup without the plain buffer move (``ECO_SETUP_MOVES``). Run on a
copy of this run's ``route.odb`` in a scratch folder, it found no long chain
left from the earlier stages, resized 63 cells and added 96 hold buffers, and
ended at -0.076 ns (TNS -0.281 ns) and +0.022 ns of hold on extracted
parasitics, with 0 router markers and 0 antenna nets. On the frozen netlist a
second ECO round took setup from -0.054 ns to +0.009 ns and hold to +0.040 ns,
with 39 nets rerouted, 0 router markers and 0 antenna nets.

Sign-off (``--only timing,layout`` and ``--only decks``) was run on this run's
first-round layout. Its setup slack, -0.42792 ns, equals ours from
``make timing``, and on the frozen netlist it read -0.0537 ns against our
-0.054 ns, so our extraction and corner scaling agree with it.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - Result
   * - placement, grid, macros, antenna, routing, parasitics, corners
     - pass
   * - clocks, sdc, constrained, exceptions
     - pass (clock skew 0.289 ns, latency 2.91 ns, clock slew 109 ps)
   * - power, ir
     - pass (125.4 mW, 0.15% drop with ideal supplies on the TopMetal1 pins)
   * - lvs
     - pass (SRAMs as the kit's black boxes)
   * - drc
     - main deck (front end, back end, wells) and two of six parts of the extra rules: 0 markers; four extra-rule parts still running when this was written
   * - slack
     - fail, setup -0.428 ns at 12 endpoints, hold +0.020 ns
   * - electrical
     - fail, SRAM ``B_DOUT`` capacitance and ``scan_out`` port buffers

Sign-off on the frozen netlist also failed ``electrical``: 11 SRAM read-data
pins drive up to 83 fF at the slow corner (limit 64 fF), because the first
repeater on each long ``B_DOUT`` net sits about 260 um from the pin, and the 9
``scan_out`` ports are driven straight from the last flip-flop of each chain,
since the chains are stitched after ``buffer_ports``.

Not done in this run: the ECO with the chain removal on the current netlist
was still running when this record was written, and ``make`` will rebuild
from the clock tree on its next run, since ``flow/corners.tcl`` was added to
the stage inputs after these stages ran.
