022 Scan enable timed in shift, tried on the release 1.0 layout
==============================================================

Until release 1.0 both SDCs held ``scan_en`` by case analysis, so sign-off
never timed its buffer tree. We took the case analysis out of the shift SDC,
gave ``scan_en`` an input delay of 10 ns (-max) and 0 ns (-min) against each
clock's mean register arrival (``-add_delay`` for the second), and ran
``signoff run signoff/diopside.toml --only timing,crossings`` on the release
1.0 layout (run 019's build) three times, each with its own ``--out``. The
layout was not changed.

The first attempt also narrowed the shift SDC's clock-to-clock bounds to the
paths between registers, so that paths from the port keep setup and hold.
Crossings passed in both modes once the reset entries named ``func`` and
shift had entries of its own for the resets that bypass their synchronizers
in test mode. Every timing check passed but one::

    FAIL  slack        36 of 39 items passed
          fail hold/shift/slow_1p08V_125C: -1.3421 ns (at least 0), scan_en to g_regfile[1].regfile.read_data_c[13]_reg/SCE; 1519 of 17492 endpoints miss
          fail hold/shift/typ_1p20V_25C: -0.91221 ns ...
          fail hold/shift/fast_1p32V_m40C: -0.63877 ns ...
    PASS  constrained  19 of 19 items passed

The misses are launches against ``pclk`` into ``clk`` registers. The delay
against ``pclk`` hangs on its mean arrival at 0.56 ns (slow), while the
``clk`` registers see their clock 3.0 to 3.6 ns after the pin. With a minimum
of 0 ns outside, ``scan_en`` reached them through 1.4 ns of tree before their
clock. The same tester edge against ``clk`` passes with room.

The second attempt declared those launches false (``-from`` one clock
``-through`` ``scan_en`` ``-to`` the other). Slack then passed at every
corner, with setup +23.6 ns at slow at the worst clock-gate test enable, but
sign-off's ``constrained`` check takes every ``clk``-to-``pclk`` path as a
crossing that needs a bound::

    FAIL  constrained  18 of 19 items passed
          fail crossings/shift: clk to pclk: no bound on the paths to apb_regs.acknowledge_sync.data_out_reg/SCE ... and 57 more;
          pclk to clk: no bound on the paths to apb_regs.core_acknowledge_reg/SCE ... and 5647 more

The third attempt bounded them with the crossings' ``set_max_delay
-ignore_clock_latency 7.14``. The 10 ns budget outside is counted into that
bound, so every such path failed (setup -9.96 ns at slow), and the new
exceptions also lacked their comments.

The first attempt is the one kept, since it leaves sign-off to time every
``scan_en`` path in full. Its hold miss is mended in the layout rather than in
the constraints: the release 1.1 flow puts four ``sg13g2_dlygate4sd3_1``
behind the ``scan_en`` port buffer (about 0.6 ns each at slow and 0.28 ns at
fast). The setup side has over 23 ns to spare in shift, and ``scan_en`` is
held at 0 in ``func``, so the delay costs nothing there.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cross-clock launches of ``scan_en``
     - Shift hold, slow
     - Result
   * - 1
     - timed like any other path
     - -1.342 ns
     - slack fails
   * - 2
     - false paths
     - met
     - constrained fails
   * - 3
     - ``set_max_delay`` 7.14 ns
     - met, but setup -9.96 ns
     - slack and exceptions fail
