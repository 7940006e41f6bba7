010 sky130 reference: synthesis at 85 MHz and its own timing estimate
=====================================================================

The sky130hd reference was synthesized at commit caafbee, with this change
(``flow/sta_sky130.tcl``, ``flow/reports/cells_by_unit.py`` and the
``timing_sky130`` target) left uncommitted in the work tree. The reference is
synthesized only, so every timing figure here is a synthesis estimate without
wires. The commands were:

::

    make SKY130=build/ref_sky130 THREADS=4 synth_sky130      # 74 s
    make SKY130=build/ref_sky130 THREADS=4 timing_sky130     # 11 s
    BUILD=build/ref_compare bash tests/netlist_compare.sh \
        build/run008/synth.v build/ref_sky130/synth.v        # 147 s

Synthesis ran against ``sky130_fd_sc_hd__ss_100C_1v60.lib`` with an ABC
period of 11,760 ps, and the SRAM (``sky130_sram_1kbyte_1rw1r_32x256_8``) as a
black box from its only view, typical at 1.8 V and 25 C.

Cells and area
--------------

``synth_cells.txt`` already gives cells per unit, but no area. The flat
netlist cannot give it either, because it keeps unit names only on its flip-flops,
SRAMs and clock gates. The 27,302 combinational cells that ABC made carry bare
names such as ``_25445_``. ``flow/reports/cells_by_unit.py`` therefore takes the
units from the hierarchical statistics of the same run (``synth_stat.json``),
prices each cell from the Liberty files, and ties the two together by
counting the flip-flops a second time from the netlist's register names.
Every unit matched.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flip-flops
   * - ``torus_port``
     - 5,374
     - 62,744
     - 2,344
   * - ``g_lane[0].fma``, ``g_lane[1].fma``
     - 10,566, 10,573
     - 62,514, 62,524
     - 953 each
   * - ``operand_stage``
     - 2,797
     - 20,413
     - 434
   * - ``mem_port``
     - 1,816
     - 14,519
     - 282
   * - ``control``
     - 364
     - 6,193
     - 256
   * - ``apb_regs``
     - 588
     - 5,161
     - 116
   * - ``g_regfile[0].regfile``, ``g_regfile[1].regfile``
     - 243 each
     - 3,182 each
     - 132 each
   * - ``g_lane[0].cond_stack``, ``g_lane[1].cond_stack``
     - 172, 167
     - 1,345, 1,329
     - 23 each
   * - ``clear``, reset synchronizers and catches, top level
     - 77
     - 756
     - 20
   * - All units
     - 32,980
     - 243,861
     - 5,668

The flat netlist holds 33,010 cells in 244,087 um2 (30 buffers and ties more
than the hierarchy, added at flattening) and 8 SRAMs in 1,525,700 um2. Nothing is
left unmapped. Yosys' ``check -mapped`` reports 0 problems, no ``$`` cell
remains, and every one of the netlist's cell types is in one of the two
Liberty files.

Timing estimate
---------------

``flow/sta_sky130.tcl`` times the netlist in OpenSTA at the slow corner with
``flow/diopside_sky130.sdc`` as it stands. Clocks are ideal and no wire
parasitics are read. The summary (``reports/sta_sky130_summary.rpt``):

::

    setup WNS -11.368 ns, TNS -4777.728 ns, failing endpoints 443
    hold  WNS 0.039 ns, TNS 0.000 ns, failing endpoints 0
    endpoints 7070, unconstrained 0
    check_setup: Warning: There are 2 input ports missing set_input_delay.
    worst setup          -11.368 ns from core_reset_sync.stages[1]_reg/Q to apb_regs.core_acknowledge_reg/RESET_B
    setup clk            4.173 ns from g_lane[1].cond_stack.mask_reg/Q to seq_flags[4]
    setup pclk           10.425 ns from apb_regs.apb_prdata[20]_reg/Q to apb_prdata[22]
    setup path delay     -4.536 ns from core_reset_sync.stages[1]_reg/Q to core_reset_catch.caught_reg/SET_B
    setup flop to flop   4.651 ns from mem_port.read_data[32]_reg/Q to apb_regs.uncorrectable_count[11]_reg/D
    setup from SRAM      5.038 ns from g_regfile[0].regfile.g_copy[0].sram.memory/dout1[0] to g_regfile[0].regfile.read_data_a[0]_reg/D
    setup into SRAM      9.217 ns from clear.ready_reg/Q to g_regfile[0].regfile.g_copy[0].sram.memory/din0[10]
    failing setup endpoints on the net of _26110_/Y: 443 (fanout 443)
    electrical violations without wires: slew 590, capacitance 2, fanout 0

All 443 failing endpoints are recovery checks (404 ``RESET_B``, 39
``SET_B``) on one net, the core reset after its synchronizer and the
``test_mode`` bypass. A ``nand2_1`` drives 443 reset pins (1.44 pF against a
limit of 0.093 pF), and its slew of 20 ns lies far outside the library's tables.
Synthesis builds no buffer tree on a reset. In the IHP flow, repair at
placement builds one, but the reference is never placed. The figure
therefore shows a missing buffer tree, not logic depth. The data paths keep
at least 4.17 ns in ``clk`` (4.65 ns from flip-flop to flip-flop) and 10.4 ns
in ``pclk``, and hold passes everywhere. The two ports without an input delay
are ``rst_n`` and ``presetn``, which the SDC bounds with ``set_max_delay``.
Of the 590 slew violations, 444 are on the reset net and 128 on SRAM address
pins, whose limit of 0.04 ns is the edge of the SRAM's tables. The other 18
are on the net that drives the 16 ``snapshot`` enables in ``apb_regs``.

The SRAM is timed at typical, since that is its only view. The SDC derates its
cell delays to 0.90 early and 1.10 late, twice the margin of the standard
cells, and its setup and hold checks are not derated. Its read data is launched
on the falling edge of ``clk``. The derated access time on the worst read path is
0.372 ns, and that path keeps 5.038 ns, so the access could take up to 5.4 ns
before it failed. The writes into the SRAM keep 9.2 ns against a setup time of
0.103 ns. At the slow corner the true access time will be longer, but these margins
suggest that the missing view does not decide the result.

What the estimate leaves out: wire capacitance and resistance, the clock tree
(ideal clocks, so no skew and no insertion delay), buffering of high-fanout
nets, and the SRAM at the slow corner.

Netlist comparison
------------------

``tests/netlist_compare.sh`` ran every bench run on the IHP netlist of run 008
and the new sky130 netlist side by side: 10 runs from three random starts and
from all ones, 40 simulations in all. Every simulation printed ``BENCH PASS``
and ``COMPARE PASS``, with comparison from ``clk`` cycle 5. That gives 156,117
compared cycles a start (132,827 of them in the apb run) and 624,468 in all,
with no output differing. The build took 126 s and the 40 runs 19 s on 4
threads. The script was read and skips nothing without saying so. The
simulation has two states, which ``tests/four_state.sh`` covers separately.

Checks seen to fail
-------------------

``make timing_sky130`` stopped, as it should, on each bad input: a netlist copy
with one cell of an unknown type (``cells_by_unit.py``: 1 instance no library
holds, and the timing session: 1 instance without a library cell), a
``$_NAND_`` cell in a netlist copy, a Liberty path that does not exist, and a
netlist copy with ``apb_pslverr`` renamed (an SDC line that matched no
port).

Not checked
-----------

The sign-off command's own timing (slack, electrical, clocks) was not run on
the reference, since it needs a routed database. This run did not repeat
``make signoff-sky130``.
