005 Full sign-off of the first routed layout
============================================

``signoff run signoff/diopside.toml -j 6`` ran every check on the layout of
run 004 (a copy of ``build/diopside/final.odb`` and ``final.gds``, with the
synthesized netlist of the same run), in both modes and at the slow, typical
and fast corners.

::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.42792 ns (at least 0), operand_stage.operand_a[57]_reg/Q
                 to g_lane[1].fma.e1_tag[4]_reg/D; 12 of 11790 endpoints miss, by 0.8986 ns in all
    FAIL  electrical   12 of 19 items passed
            capacitance/func/slow_1p08V_125C: 19 pins over; worst
                 g_regfile[1].regfile.g_copy[0].sram.memory/B_DOUT[10] 91.88 fF (at most 64)
            port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0] ...

Every other check that ran passed: lock, design, bench, coverage, mutants,
gatesim, size, structure, crossings, equiv, rtl, parasitics, corners,
placement, grid, antenna, clocks, constrained, exceptions, sdc, routing,
macros, power (125 mW on the workload), ir (0.15%) and lvs (the SRAMs as the
kit's black boxes). Hold is +0.132 ns at slow and +0.020 ns at fast in both
modes. Sign-off's own clock skew reads 0.289 ns and its clock slew 109 ps.

The setup miss is the rebuffer chain that run 004 describes. The capacitance
misses are SRAM read-data nets whose first repeater sits about 260 um from the
pin, because the capture registers were placed 100 to 830 um from their copy.
The ``scan_out`` ports have no buffer, since the chains are stitched after
``buffer_ports``. All three stand in ``signoff/pending``.

DRC: the main deck's front-end, back-end and well parts and five of the six
extra-rule parts gave 0 markers. The last extra-rule part had
run for 75 minutes without a result when this record was written, so drc is
not judged.

The ECO stage with the current ``flow/eco.tcl`` (rebuffer chains removed
before repair), run again from the routed database of run 004 (run 006 in the
table), took setup from -1.221 ns to -0.076 ns (TNS -0.28 ns) on extracted
parasitics in one round, with the clock spread at 0.512 ns.
