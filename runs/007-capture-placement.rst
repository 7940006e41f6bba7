007 Capture registers at the SRAM pins, scan_out buffers, two ECO rounds
=========================================================================

``make gds views timing`` from placement on, at commit 85a6e77, in
``build/diopside``. The ECO margins below were added while the run went on,
and committed in 388ecf8. Synthesis, floorplan,
scan and grid were unchanged from run 004.

Placement now puts each SRAM read-data pin's capture flip-flop just outside
the halo at the pin, and its clock gate among them (256 flip-flops, 8 gates),
and gives each ``scan_out`` a port buffer after stitching. The floorplan
check passes on the placed database (every read-data net within 100 um).

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - place (placement estimates)
     - -0.256 / -0.83
     - -0.207 (before the tree)
     - 38,929 cells, 53.3% of the core with the SRAMs
   * - cts
     - -0.370 / -1.56
     - 0.040
     - 251 hold buffers; worst path from a forwarding select register
   * - grt, routed estimates before repair
     - -0.372 / -12.1
     - -0.031 (fast)
     -
   * - grt, after repair
     - -0.168 / -0.37
     - 0.040
     - no overflow (Metal2 48%, Metal3 46% used); clock spread 0.482 ns
   * - route
     -
     -
     - 0 router markers, 0 antenna nets after one round; 21 minutes
   * - eco1, extracted, before
     - -1.193 / -21.2
     - 0.014 (fast)
     - forwarding select nets up to 0.34 pF on single-drive cells
   * - eco1, first script, after
     - -0.029 / -0.11
     - 0.027
     - 408 nets rerouted; one net at 2.71 ns of slew, 3 fanout misses
   * - final, first script, after
     - -0.044 / -0.06
     - 0.027
     - the slew net unchanged: repair on placement estimates saw none

The first script's ``final.odb`` was not kept: the script file was edited
while the stage ran, and the stage stopped with an error after its report.

The extracted slew of that net (1.27 mm, ``sg13g2_nand2_1``, 2.71 ns against
2.51 ns) is the one that run 006 left too. Repair on edited nets works from
placement estimates, which read below the extracted figures after routing.
The ECO therefore got margins (20% below the slew and capacitance limits,
0.05 ns above zero setup slack) and a second ``repair_design`` after setup
repair, whose buffer removal had left drivers over the fanout limit. Both
rounds then ran again from the same ``route.odb``:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, extracted
     - Setup WNS / TNS (ns)
     - Hold WNS fast (ns)
     - Electrical misses
   * - eco1, with margins
     - -0.017 / -0.02
     - 0.024
     - 2 fanout (9 and 12 loads)
   * - final, with margins
     - +0.027 / 0
     - 0.024
     - 1 fanout (``fanout12182``, 9 loads)

Own timing of that layout (``make timing``): setup +0.027 ns slow, hold
+0.176 ns slow and +0.024 ns fast, slew and capacitance clean, clock spread
0.479 ns over 5,625 sinks with the 16 SRAM clock pins. The last fanout miss
that OpenSTA reports is a buffer with 6 loads and 3 antenna diodes; sign-off
does not count diodes as fanout.

A full ``signoff run`` of this layout (``-D layout=build/run007/final``, a
copy, ``--out build/signoff/full-run007``) passed slack and electrical: both
failed only because their pending rows no longer had a miss under them.
Every other group that had reported when the rows were removed passed
(function, logic, layout, timing, lvs). Excerpt:

::

    FAIL  electrical   19 of 22 items passed, 220 s
            fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
            fail pending/slew/*: nothing fails under the pending row ...: remove the row
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
            note: antenna diodes count as capacitance, and not as fanout
    FAIL  slack        39 of 40 items passed, 223 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  lvs          10 of 10 items passed, 791 s
