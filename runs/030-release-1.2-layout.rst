030 Release 1.2 layout: two builds and the repeat runs of every stage
======================================================================

The release 1.2 flow in the working tree, built into an empty ``build/``
(a new folder under /var/cache) by ``make place`` and ``make views timing``
in the session's environment, 2026-12-21. Stage threads: 4, and 8 for global
route, detailed route and the ECO. Each stage's result was then run again
from the build's saved input by ``tests/repeat_stage.py`` (make in a folder
of its own for each run, the earlier stages' results and stamps copied in)
while the build went on; the repeat runs ran at nice 10.

First build (A), 17:46 to 19:00
-------------------------------

Synthesis, floorplan, scan and grid gave the bytes of release 1.1's run 028
(``synth.v`` 0ffb79b7..., ``pdn.odb`` a57ccfbd...). The clock-tree stage
sized 15 branch buffers to ``buf_16``, two of them on the way to the SRAM
capture clock gates. Extracted before the routed ECO: setup +0.204 ns at
slow, hold -0.015 ns at fast; the ECO added 4 slew buffers and 3 hold
buffers and touched 13 nets, and the second round found nothing to change
(hold +0.011 ns). ``tests/clock_pins.tcl`` then failed: the ``clk`` tree's
latest sink in the typical and fast views was 0.086 and 0.080 ns over
release 1.0's, against 0.060 and 0.041 ns allowed. The latest sinks were
``g_regfile[0]``'s capture registers: the sized buffers brought their clock
gates 0.19 ns early at slow (2.46 against 2.65 ns in run 028), the
global-route stage's balancing put three ``buf_2`` before each gate in place
of one, and at typical and fast those registers came last
(``grt_clock_groups.rpt``; typical spread report of the check). Buffers on
the way to a clock gate are now left as built (28 of them), and the build
was continued from the clock tree (A2). Build A is kept in
/var/cache/buildA1 for this record.

Repeat runs from build A's saved databases, four a stage beside the build's
own (plain, ``setarch -R``, a build folder under another, longer path, and
an empty environment with only PATH, PDK_ROOT, FLOW_HOME and an empty HOME):

==========  ==============================  ========
stage       result (MD5, first 12)          runs
==========  ==============================  ========
synth       ``synth.v`` 0ffb79b7362e        5 of 5
floorplan   9a7cd760c1e5                    5 of 5
scan        ad1992f0d2a4                    5 of 5
pdn         a57ccfbdbeb8                    5 of 5
place       ad81661fc1b3                    5 of 5
cts         751fc25f888e                    5 of 5
grt         8f189e89b493                    5 of 5
==========  ==============================  ========

Second build (A2), 19:12 to 20:03
---------------------------------

``make views timing`` from the clock tree on, with the sizing limited to the
register tree (13 buffers; 28 on the way to clock gates left as built).
Extracted before the routed ECO: setup +0.254 ns at slow, hold +0.010 ns at
fast, so the ECO added no hold buffer; it put 3 buffers on 3 slew misses
and touched 5 nets, and its second round changed nothing. Final (flow's own
extraction): setup +0.254 ns, hold +0.147 ns at slow and +0.012 ns at fast.
``views/layout_checksum.txt`` was taken from this build (final.odb
4899b338...).

Repeat runs from build A2's saved databases:

==========  ==============================  ========
stage       result (MD5, first 12)          runs
==========  ==============================  ========
cts         371a7e639c4a                    5 of 5
grt         409318dbf93e                    5 of 5
route       03bc3581f260                    3 of 3
eco1        4899b338732d                    3 of 3
final       4899b338732d                    5 of 5
gds         DEF 0a264b3629a1,               5 of 5
            GDS 75d2c04257b9
parasitics  three SPEF files, without       5 of 5
            their ``*DATE`` line
views       16 files: netlists, SDC, LEF,   5 of 5
            Liberty, SPEF, pin order,
            spares, checksum view
==========  ==============================  ========

Detailed route and the ECO ran twice more each (under ``setarch -R`` and in
an empty environment) rather than four times, since each takes 20 to 90
minutes on the loaded machine. The clean builds of runs 032 and 033 ran
every stage again from their own inputs, which had the same checksums, so
each stage from placement on was run at least five times with one input.
The first repeat of the GDS stage read build A's GDS as its reference, for a
reason in the driver's timing that was not traced; its four runs all gave
build A2's GDS, and the stage was run again; the first
repeat of the parasitics stage failed on the SPEF writer's ``*DATE`` line,
the only difference in the files, and the check now leaves that line out.
