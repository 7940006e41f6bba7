047 APB wait states and reset timing at the ports
=================================================

The interface specification now bounds the wait states of every APB transfer
and gives the edges at which READY and ``tor_rx_ready`` rise after ``rst_n``.
We checked those figures on the RTL of commit 15a985a, which is release 2.0's
(c0a919f), in two ways, with ``pclk`` at 20 ns and ``clk`` at 6.25, 7.14 and
11.76 ns. Nothing in the design, bench or flow changed.

The locked bench's apb and resets runs were built once with Verilator and run
with ``+trace=1``. Every run passed. Its transfers, counted from the
``trace apb`` lines:

.. list-table:: Wait states of the bench's transfers
   :header-rows: 1
   :widths: 40 20 20 20

   * - Transfers
     - 6.25 ns
     - 7.14 ns
     - 11.76 ns
   * - ``clk`` registers, answered normally (717 at each period)
     - 4
     - 4 or 5
     - 5
   * - ``clk`` registers in core reset, with ``apb_pslverr`` (4)
     - 1 to 4
     - 1 to 4
     - 1 to 5
   * - ``pclk`` registers (43, and a write cut short by ``presetn``)
     - 1, and 2 for the 2 reads after ``presetn``
     - the same
     - the same
   * - Unmapped addresses (16)
     - 1, with ``apb_pslverr``
     - the same
     - the same

The bench leaves an idle cycle between transfers, so ``runs/047-apb-probe.sv``
adds the cases it does not reach. It releases both resets together, reads MODE
in the first ``pclk`` cycle after the release, writes and reads ID, counts
``clk`` edges until ``tor_rx_ready`` and READY are seen, and then makes 200
transfers to STATUS, CORRECTED and UNCORRECTABLE, with an idle cycle between
them or (``+tight``) back to back, at ten ``pclk`` phases from 0 to 9.3 ns.
With ``+window`` it then asserts ``rst_n`` 60 times and starts a STATUS read
0 to 59 ns after each release.

.. list-table:: Probe results, the same at every phase
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - 6.25 ns
     - 7.14 ns
     - 11.76 ns
   * - MODE read set up in the first cycle after ``presetn``
     - 2 waits
     - 2 waits
     - 2 waits
   * - ID write
     - 1 wait, no ``apb_pslverr``
     - the same
     - the same
   * - ``clk`` registers, idle cycle between
     - 4
     - 4 or 5
     - 5
   * - ``clk`` registers, back to back
     - 4
     - 4 or 5
     - 5 or 6
   * - ``tor_rx_ready`` and READY, first edge sampled at 1
     - 4 and 259
     - 4 and 259
     - 4 and 259
   * - Last read start with ``apb_pslverr``, in ``pclk`` periods after ``rst_n`` rises
     - 2.29
     - 2.59
     - 3.04

A flag sampled at 1 on edge n was set at edge n - 1, so ``tor_rx_ready`` rises
at the third edge after ``rst_n`` and READY at the 258th. The most wait states
seen is six, at 11.76 ns back to back, and every read that started 3.08
periods or more after the release answered normally, which the four cycles
of the specification cover. The probe did not run in ``test_mode``.

Not measured here: the loads that use a MODE written less than 10 ``pclk``
cycles after the previous write, the loads that use the reset MODE after
``presetn`` falls, a STATUS or count write cut short by ``presetn``, and the
outputs in the cycle in which ``rst_n`` is asserted. The specification's
statements on those come from the RTL's handshakes and reset nets.

Commands
--------

::

    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module diopside_tb \
        -f flow/rtl_ihp.f +define+FUNCTIONAL <SRAM models> <cell models> \
        tb/diopside_bench.sv tb/diopside_tb.sv --Mdir build/probe/bench -o vsim
    build/probe/bench/vsim +test=apb +cases=tests/cases +period_ns=6.25 +trace=1
    verilator ... --top-module probe_tb ... runs/047-apb-probe.sv --Mdir build/probe/probe -o psim
    build/probe/probe/psim +period=11.76 +phase=3.3 +tight +window

The SRAM and cell models are the ones ``tests/rx_depths.sh`` names.
