012 Fitted estimates, repair margins and timing-driven placement
================================================================

Two runs of the flow with the wire estimates of run 009 (``flow/rc.tcl``),
20% slew and capacitance margins and 600 um wire buffering at every stage, and
a 0.1 ns setup margin after the tree.

The first was the clean-checkout ``make signoff`` of commit 8eff830. Its
global route after repair read -0.326 ns (TNS -0.36 ns), worse than run
007's -0.168 ns, because the estimates now see what extraction sees. We
stopped it at detailed route. The worst path ran from the FMA's E5 register
through twelve gates to ``g_lane[1].fma.e6_result[15]``, and its last two
gates were X1 cells driving single loads over long wires::

     1    0.102    1.383    1.171    8.558 v _30959_/Y (sg13g2_nand3_1)
     1    0.071    1.228    1.507   10.086 ^ _30961_/Y (sg13g2_o21ai_1)

The result register feeds the bypass and the write data of its lane's four
SRAM copies, which span the die. Without timing weights the placer pulled it
toward those loads and away from its cone, and the kit has no stronger
``nand3`` or ``o21ai`` to size to. Repair then gave up at -0.329 ns.

The second run (``build/exp2``) is the same flow with timing-driven global
placement, committed in d8767c4. It was run stage by stage while the clean
run of that commit started, with the same thread counts, and its
``grt.odb`` and ``route.odb`` are byte for byte those of the clean run
(run 013).

.. list-table:: Slow corner, func mode
   :header-rows: 1

   * - Stage
     - Run 007
     - 8eff830 (untimed placement)
     - d8767c4 (timing-driven)
   * - place
     - -0.256
     - -0.133
     - +0.378
   * - cts
     - -0.370
     - +0.036
     - +0.124
   * - grt, before repair
     - -0.372 / TNS -12.1
     - -0.630 / TNS -33.1
     - -0.221 / TNS -5.0
   * - grt, after repair
     - -0.168 / TNS -0.37
     - -0.326 / TNS -0.36
     - +0.037 / TNS 0
   * - route, extracted, before the ECO
     - -1.193 / TNS -21.2
     - not routed
     - +0.272 / TNS 0
   * - nets the ECO touched
     - 408
     -
     - 19
   * - final, extracted
     - +0.027
     -
     - +0.272, hold +0.044 fast

Placement inserted 4,175 buffers in 879 nets (run 007: 3,869 in 747), and the
cells grew to 724,270 um2 at global route (56.1% of the core with the SRAMs).
Global route had no overflow. Detailed route left 0 markers and 0 antenna
nets after one antenna round.

The first ECO round found no setup miss. It buffered 16 nets for 12 slew
misses, eight of them on SRAM ``B_REN`` and ``B_MEN`` pins, whose limit is
0.6 ns, and added two hold buffers at the fast corner (0.031 to 0.044 ns).
The second round found nothing to change.

Estimates against extraction
----------------------------

``make correlate`` on this ``route.odb`` (slow corner, worst 200 endpoints on
extraction, worst +0.272 ns):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Worst (ns)
     - Median of estimate - extracted (ns)
     - Largest gap (ns)
     - Within 0.15 ns
   * - Placement
     - +0.290
     - +0.178
     - +0.537
     - 83
   * - Global route
     - +0.036
     - -0.132
     - -0.388
     - 130

The global-route estimate now reads below extraction. The nets on these
paths are short (723 of 844 under 100 um), and a global route runs from gcell
to gcell. Its total wire was 3.50 m against 2.76 m routed, and its estimate of
these nets' wire capacitance was 14% above the extracted one. Long nets
(13 over 500 um) came within 11%. The layer fit of this route gave the same
resistance and capacitance per layer as run 009 within 9%.

Figures reached: extracted WNS before the ECO +0.272 ns (target -0.15 ns or
better) and 19 nets touched by the ECO (target fewer than 100). Not reached:
global-route slack within 0.15 ns of extraction at every one of the worst
200 endpoints (130 of 200, all 70 others pessimistic).

A third attempt scaled the layer capacitance of global-route estimates by
0.88, the ratio above, and left placement's estimate as it was. It ran from
the timing-driven ``cts.odb`` through the first ECO round's extraction in
``build/exp3``, at four threads and with a copy of ``flow/rc.tcl`` given as
``RC_SETTINGS`` (not committed):

.. list-table:: Slow corner, worst 200 endpoints on extraction
   :header-rows: 1

   * - Estimates
     - grt after repair
     - Extracted before the ECO
     - Nets the ECO touched
     - Median gap at grt
     - Largest gap
     - Within 0.15 ns
   * - ``flow/rc.tcl`` (second attempt)
     - +0.037
     - +0.272
     - 19
     - -0.132
     - -0.388
     - 130
   * - capacitance x 0.88 (third attempt)
     - +0.024
     - +0.089
     - 35
     - -0.017
     - +0.497
     - 122

The third attempt centred the estimate (median gap -0.017 ns), but the spread
stayed. With less capacitance in the estimate, repair left more paths near
zero, and a few nets with bundle coupling read up to 0.5 ns better at global
route than extracted. Its stage report gave +0.089 ns before the ECO while
``make correlate`` read +0.170 ns as the worst of its 200 endpoints on the same
SPEF. The difference is the memory port's ECC path into
``apb_regs.corrected_count[5]``, which the correlation session times at
+4.849 ns, and it was not explained in the time of this run. The two agreed
exactly on the second attempt.

None of the three attempts brought every one of the worst 200 endpoints
within 0.15 ns. The second attempt, which over-repairs a little rather than
under-repairs, is kept. The remaining spread comes from single nets whose
neighbours differ from the average that one layer figure stands for, and a
global route cannot see them.
