Diopside releases
=================

Diopside, the floating-point datapath of our lattice-QCD node chip, has been
released as an IHP SG13G2 hard block seven times: six times as the 140 MHz
part, and once as its 160 MHz speed grade.
Every release is one commit, signed off with the release bars
(``--release``) from a clean checkout. Its layout, GDS and views are rebuilt
from the commit and are not committed. The sky130 reference is synthesized
only and has no release of its own. Main carries release 2.0, the 160 MHz
speed grade (Release 2.0, below).

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 52

   * - Release
     - Commit
     - Signed off by
     - Change
   * - 2.0
     - c0a919f (tag ``v2.0``)
     - run 045
     - the 160 MHz speed grade, level ``diopside_f160``: release 1.3's
       function, outline and pins closed at 6.25 ns
   * - 1.3.2
     - 030bdb9 (tag ``v1.3.2``)
     - run 041
     - release 1.3's masks, with the ECO's testbench holding at any core
       period, and release 1.2's layout timed at 160 MHz
   * - 1.3.1
     - ad53a11 (tag ``v1.3.1``)
     - run 038
     - release 1.3's masks, with the frozen design in the checkout and the
       ECO as a patch applied to a copy
   * - 1.3
     - 0de50f5 (tag ``v1.3``)
     - run 035
     - STATUS.ECC_CORRECTED and ID 0x44500003, a metal-only change of release
       1.2
   * - 1.2
     - bd42365 (tag ``v1.2``)
     - run 033
     - the layout is a function of its commit
   * - 1.1
     - a71d24b (tag ``v1.1``)
     - run 028
     - spare cells, clock pin buffers, ``scan_en`` timed in shift, grid
       current density
   * - 1.0
     - ee1722a (tag ``v1.0``)
     - runs 018 and 019
     - the first release

Releases 1.0 to 1.2 each have a full mask set. Release 1.2's layout is the
frozen layout, and release 1.3 changes only its Metal1, Via1, Metal2, Via2
and Metal3. The RTL of commit a8e711b is frozen, and release 1.3's
specification change is the one change after it.

Release 2.0
-----------

Release 2.0 is commit c0a919f (tag ``v2.0``), signed off by run 045 from a
shallow clone in 52 minutes: SIGNOFF PASS with the release bars for
``diopside_f160`` (31 passed, the layout rebuilt byte for byte equal to its
checksum view), the sky130 reference's checks without a layout passed, and
every own check passed. It is release 1.3's block closed at 6.25 ns, under the sign-off
level ``diopside_f160``. It keeps release 1.3's function (STATUS bit 5, ID
0x44500003), the latency of every operation, the outline, the pins and pin
order and the eight SRAMs in their rows. Its plan is doc/plan.rst, A 160 MHz
speed grade.

Main moved to the new part in these steps:

- Release 1.3's change is folded into ``rtl/``, the model, the
  specification, ``tests/gen_cases.py`` and the bench exactly as
  ``eco/diopside_eco1.patch`` of 030bdb9 gave it (no fuzz, no offset). The
  generator writes the ten case files byte for byte, and
  ``tests/sources_intact.sh`` holds them to that in CI.
- The testbench and the ten cases are now locked for the 160 MHz part. They
  are release 1.3.2's patched copy, whose clear race holds at any core
  period.
- ``eco/``, ``signoff/diopside.toml``, ``signoff/diopside_eco1.toml``,
  their limits, designs, flow steps and CI steps left main, and so did the
  checksum views and spare lists of releases 1.2 and 1.3. The 2.0 layout
  gets views of its own.
- Release 1.3's RTL (the frozen RTL with the patch applied, with its
  ``rtl/ihp`` and ``rtl/sky130`` wrappers) and its 140 MHz constraints pair
  are kept read-only in ``reference/release-1.3``, whose README names the
  commit. The netlist compare and the hand-off's 140 MHz timing read them,
  so both run in a shallow clone.
- ``flow/diopside.sdc`` and ``flow/diopside_shift.sdc`` are now the 6.25 ns
  pair, which ``flow/sdc_period.py`` writes from release 1.3's pair at the
  period of ``CORE_PERIOD_NS`` in ``flow/settings.mk``. The die is held at
  release 1.3's 3417.12 x 854.28 um by ``DIE_SIZE`` instead of being sized
  from the netlist.
- ``diopside_sky130`` is synthesized from main's RTL, so it now carries
  STATUS bit 5 and ID 0x44500003, unlike the sky130 parts already built.

The RTL changes of the plan (doc/plan.rst, A 160 MHz speed grade) followed,
each proved against its release 1.3 module, and the whole design compared
with release 1.3's RTL cycle for cycle (run 043). The first full pass at
6.25 ns (run 044) routed with 0 markers, and its routed ECO trims the SRAM
clocks that routing had made early. On that layout ``signoff`` with the
release bars passed every check but ``record``, which a new level fails until
its figures are recorded: setup +0.064 ns at slow, hold +0.011 ns at fast,
152.2 mW, 0.157% IR drop, DRC and LVS clean. The RTL of 2.0 is frozen from
that pass on, and run 045 rebuilt the same layout from the release commit.
A shallow clone of c0a919f rebuilds it:

.. code-block:: sh

   git clone --depth 1 --branch v2.0 $REPOSITORY diopside && cd diopside
   git log -1 --format=%h                      # c0a919f
   ln -sfn /var/cache/diopside-build build     # any empty folder
   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

The 140 MHz releases and this main
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commits of releases 1.0 to 1.3.2 stay in the history. Each of them still
rebuilds its layout equal to its committed checksum views (Rebuilding a
release, below), and its sign-off stands as recorded in its run (run 041 for
1.3.2). Sign-off's lock check, however, compares any checkout with the
testbench and limits locked for the current part, so on those commits it
now reports the bench files as changed, and a full ``signoff run`` there
fails that check. A further metal-only fix of the 140 MHz part would need a
sign-off level and a locked bench of its own.

Rebuilding a release
--------------------

Each release is rebuilt by the same command in an empty build folder. Only
the way its commit is fetched differs. Tags do not travel with every clone,
so the recipes name commits, and ``$REPOSITORY`` stands for the project's
repository. Release 1.3.1 needs no history, so a shallow clone of its commit
is enough, and so does release 1.3.2:

.. code-block:: sh

   git clone --depth 1 --branch v1.3.2 $REPOSITORY diopside && cd diopside
   git log -1 --format=%h                      # 030bdb9 for v1.3.2; v1.3.1 gives ad53a11
   ln -sfn /var/cache/diopside-build build     # any empty folder
   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

The older releases need a clone with the history. Release 1.3's make takes
release 1.2's files from the history (``git archive bd42365``), and that
step fails in a shallow clone:

.. code-block:: sh

   git clone $REPOSITORY diopside && cd diopside
   git checkout 0de50f5                        # release 1.3; bd42365 is 1.2, a71d24b is 1.1, ee1722a is 1.0
   ln -sfn /var/cache/diopside-build build     # any empty folder
   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

Releases 1.0, 1.2 and 1.3 were rebuilt byte for byte from their commits
(runs 019 and 023, runs 032 and 033, run 035). From release 1.2 on,
sign-off's rebuilt check fails on any other layout. Commit a71d24b does not rebuild release 1.1's signed-off layout, and
gives a layout of its own (Release 1.1, below).

A tool or kit update that changes the layout makes a new release. The
checksum views in ``views/`` are never generated again to let a rebuild pass.

Release 1.3.2
-------------

Release 1.3.2 is commit 030bdb9 (tag ``v1.3.2``), signed off by run 041
from a shallow clone (``git clone --depth 1``) in 1 hour 29 minutes: SIGNOFF
PASS with the release bars for ``diopside`` (31 passed) and
``diopside_eco1`` (32 passed, frozen 12 of 12, goals 11 of 11), both
checksum views and both spare lists rebuilt equal to the committed ones, the
sky130 checks without a layout passed, and every own check of both IHP
levels passed. Its figures equal runs 036 and 038's. It ships release 1.3's
masks, rebuilt byte for byte, and changes nothing that makes them.

The ECO's testbench checked the clear race on STATUS bit 5 at the 140 MHz
ratio of the two clocks only. Its races relied on ``pclk`` drifting against
``clk``, and at 6.25 ns no race put the event in the clear's cycle, so the
apb run failed (doc/design_review.rst, row 1.3.2-1). The bench now stretches
one low phase of ``pclk`` before each race, so that the STATUS write's setup
edge lands at the race's phase of ``clk``, and the generator gives 16 phases
with 10 load offsets each. The change is in ``eco/diopside_eco1.patch``
(bench, generator and ``apb.hex``). The patched RTL is unchanged, and so are
the copy's ``synth.v`` and both checksum views. ``tests/period_sweep.py``
passes the copy's design and bench at every core period from 5.00 to 12.00
ns (run 040), and ``make ci`` runs it at 6.25 ns.
``.ci/run`` now runs ``make ci`` three steps at a time (``make -j3
--output-sync=target``), since the new step had taken it close to its 20
minutes: on an idle machine, 17 minutes 28 seconds one step at a time on
5656ca9 and 10 minutes 25 seconds three at a time on 030bdb9 (run 041).

Release 1.2's layout was also timed with the constraints of a 160 MHz part,
``flow/diopside_160.sdc`` and ``flow/diopside_160_shift.sdc``. They are
generated from the released pair by ``flow/sdc_period.py``, which CI holds
them to, and no sign-off configuration reads them. The layout misses 6.25 ns
by 0.636 ns on 289 endpoints, and a trial of placement, tree and global
route with the new constraints alone meets it by 0.048 ns (run 039,
doc/plan.rst, A 160 MHz speed grade).

Release 1.3.1
-------------

Release 1.3.1 is commit ad53a11 (tag ``v1.3.1``), signed off by run
038 from a shallow clone (``git clone --depth 1``). It ships release 1.3's
masks and rearranges the repository so that a checkout alone builds them.
Release 1.3 had changed the checkout's RTL, model, testbench and
specification in place and took its start, release 1.2, from the history, so
commit 0de50f5 cannot be built from a shallow clone, and its checkout no
longer held the frozen design. The new arrangement:

- The checkout holds the frozen design, release 1.2's part (ID 0x44500001).
  ``rtl/``, ``model/``, ``tb/``, ``tests/cases/``, ``tests/gen_cases.py``,
  ``doc/interface.rst`` and ``flow/settings.mk`` are those of bd42365. make
  builds release 1.2's layout from them in ``build/diopside``, and the level
  ``diopside`` signs it off without a ``[frozen]`` table, with
  ``apb_pwdata[5]`` among the unread inputs again.
- The ECO lives in ``eco/``. ``eco/diopside_eco1.patch`` is one unified
  diff of every text change of release 1.3 (``rtl/apb_regs.sv``, the model,
  the bench, the case generator, three case files and ``doc/interface.rst``),
  and ``eco/apply_patch.py`` applies it to a copy in
  ``build/diopside_eco1/source``. The copy's RTL is synthesized for IHP and
  for sky130, and the patch scripts, moved from ``flow/`` to ``eco/``, run on
  ``build/diopside/final.odb`` of the same build and write the patched
  layout to ``build/diopside_eco1`` (doc/plan.rst, Metal-only changes).
- The level ``diopside_eco1`` signs off the shipped part, the copy with the
  patched layout. Its ``[frozen]`` table starts from the frozen layout of the
  same build, and goals on the frozen check's figures hold the plan of the
  change. Its locked limits are those of ``diopside``.
- ``diopside_sky130`` is again the reference of the frozen RTL, from which
  the sky130 parts in the field were built (ID 0x44500001, STATUS bit 5 reads
  0). Its netlist is compared with the frozen layout's, and the copy's sky130
  netlist with the patched layout's.
- ``views/spares.csv`` is release 1.2's list again (1,088 spares), and
  release 1.3's list of 1,074 is now ``views/spares_1.3.csv``.

The committed checksum views are release 1.2's and release 1.3's files,
unchanged. The ECO level's rebuilt check holds the patched build to
``views/layout_checksum_1.3.txt``, from the copy's synthesized netlist
(``synth.v``, e1e3f077...) to ``final.gds`` (98f54d73...), and the frozen
build to ``views/layout_checksum.txt``. Release 1.3.1 thus passes sign-off
only with release 1.3's masks, byte for byte. In development (run 036,
commit 1041df7, on a build that started from run 035's release 1.2 stages)
both IHP levels gave SIGNOFF PASS with the release bars, the frozen check
again found 3 cells added, 3 removed, 0 resized, 0 moved and 38 nets
rerouted, and every own check passed once the ECO's netlist compare ran the
copy's bench. Run 038 signed off the release from ``git clone --depth 1`` of
ad53a11 with an empty build folder and an empty environment, in 1 hour 26
minutes: SIGNOFF PASS for ``diopside_eco1`` (32 passed, ``[frozen]`` 12 of
12, goals 11 of 11) and for ``diopside`` (31 passed), the sky130 reference's
checks without a layout passed, and every own check of both IHP levels
passed. Both layouts equalled the committed checksum views. CI passed on
ad53a11 in 13 minutes 38 seconds.

Since the masks are release 1.3's, so are the figures (Release 1.3, below).
Left open in release 1.3.1 are the items of release 1.3 (Open and not
covered, below). The ECO stages now repeat under every variant of
``tests/repeat_stage.py``: five runs of each gave one result (run 037).

Release 1.3
-----------

Release 1.3 is commit 0de50f5 (tag ``v1.3``), signed off by run 035 from a
clean clone with its history. CI passed in fresh clones of 0de50f5 (beside
run 035) and of 0016faf, the release documents after the tag. It is the block's first metal-only change,
made on release 1.2's spare cells (doc/plan.rst, Metal-only changes; runs
034 and 035). The paths below are those of the release. Release 1.3.1 moved
the patch scripts to ``eco/`` and renamed the level ``diopside_eco1``.

- Function: STATUS bit 5, ECC_CORRECTED, is set at the end of cycle 1 of a
  load whose check finds one bit in error. It stays set, is cleared by a
  write of 1 to bit 5 (an event in the cycle of the clear is kept) and by the
  core reset, and is not part of ERROR. ID is 0x44500003 (bit 1 added), so
  software can tell a part with the bit from one without it. The RTL change
  in ``rtl/apb_regs.sv`` is the one change after the freeze at a8e711b, and
  this specification change is its reason.
- Start: make built release 1.2 from commit bd42365, its files taken from
  the history (``git archive`` into ``build/release-1.2``), by its own
  Makefile. Release 1.2's ``views/layout_checksum.txt`` stayed committed and
  ``[[rebuilt]]`` held that build to it. The checkout's RTL was synthesized
  only for ``files.synth`` and the sky130 reference.
- Patch: ``flow/eco_patch.tcl`` maps the difference between the old and new
  synthesized netlists onto clusters ``spare_062`` (APB inputs, ``pclk``) and
  ``spare_014`` (STATUS, ``clk``). Three spare flip-flops became
  ``apb_regs.bus_write_data[5]``, ``apb_regs.request_data[5]`` and
  ``apb_regs.status[5]``. Eleven spare gates carry their next-state logic,
  the STATUS term of ``snapshot[5]``, ID bit 1 and the two reset pins held at
  1, and a spare ``buf_4`` is the port buffer of ``apb_pwdata[5]``. The new
  registers take their clocks from leaves with room under the fanout limit,
  ``status[5]`` takes its reset from the STATUS registers' reset tree, and
  they join scan chains 5 and 8 with SCE from ``scan_en`` leaves behind the
  delay line.
- Routing: the 38 changed nets were routed in Metal1 to Metal3 with every
  other net held as a special net, and spliced into the patched DEF
  (``flow/eco_hold.py``, ``flow/eco_route.tcl``, ``flow/eco_final.tcl``). No
  diode was added, and the router met 0 markers and 0 antenna violations.
- Sign-off: ``[frozen]`` starts from release 1.2's ``final.odb`` and keeps
  ``base_layers``, ``pins``, ``pin_order`` and ``outline``, with ``layers``
  naming Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
  TopMetal2. Its figures were 3 cells added and 3 removed (the renamed
  flip-flops), 0 resized, 0 moved and 38 nets rerouted. ``files.synth`` is
  the new synthesized netlist, which equiv proves against the patched
  layout. The spare list was written again without the 14 used spares, and
  the patched layout has its own checksum view,
  ``views/layout_checksum_1.3.txt``, beside release 1.2's.

The masks changed are Metal1, Via1, Metal2, Via2 and Metal3. Every base
layer (the same cells in the same places, fill included), Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and the pins are
release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Release 1.2 (run 033)
     - Release 1.3 (runs 034 and 035)
   * - setup WNS at slow, func (sign-off)
     - +0.254 ns
     - +0.253 ns
   * - worst setup or recovery at slow, shift (sign-off)
     - +3.641 ns
     - +3.641 ns
   * - hold WNS at fast, both modes (sign-off)
     - +0.029 ns
     - +0.029 ns (the flow's own extraction: +0.012 ns)
   * - core-domain skew, own measure, slow / fast
     - 0.459 / 0.196 ns
     - 0.459 / 0.196 ns over 5,626 sinks
   * - sign-off's clock_skew, clock slew at typical
     - 0.302 ns, 74 ps
     - 0.302 ns, 74 ps
   * - power on the workload (sign-off)
     - 123.37 mW
     - 123.38 mW
   * - power by group: clock network / registers / combinational / SRAMs
     - 16.31 / 34.94 / 16.47 / 55.66 mW
     - 16.31 / 34.95 / 16.47 / 55.66 mW
   * - static IR drop, worst rail (sign-off)
     - 0.127% (1.53 mV)
     - 0.127% (1.53 mV)
   * - grid current density, worst ratio to the DC limit
     - 0.258
     - 0.258 (run 034)
   * - cells reused from the spares
     - none
     - 3 flip-flops, 11 gates (of 832 in the mix)
   * - nets touched, wire added
     - none
     - 38 nets rerouted, 14 of them new; +1,098 um (2,790,916 to 2,792,014
       um), 296 um of it on Metal1
   * - spares left
     - 1,088 in 64 complete clusters
     - 1,074 listed, 256 of them tie cells, in 62 complete clusters and two
       used ones
   * - registers beyond 150 um of a complete cluster
     - none (worst 140.6 um)
     - 75, all APB registers around the two used clusters (worst 228.4 um)
   * - scan chains
     - 8 of 701 or 702, one of 59
     - chain 5 of 702 and chain 8 of 61; the longest is still 702
   * - placed cells, utilization
     - 43,834, 56.68%
     - 43,834, 56.68%

The sky130 reference of release 1.3 was synthesized from release 1.3's RTL,
so it differed from the sky130 parts already built at STATUS bit 5 and at
ID. Release 1.3.1 makes it the frozen RTL's again. Release 1.3 left open the
items under Open and not covered (below). Four of them are its own: the APB
registers beyond reach of a complete cluster, the patch written by hand, the
clear race that covers STATUS bit 5 only, and the ECO stages' repeat runs.

Release 1.2
-----------

Release 1.2 is commit bd42365 (tag ``v1.2``), signed off by run 033 from a
clean checkout. Run 032 built the same layout from another clean checkout.
The RTL is
release 1.1's (frozen at a8e711b), and the outline, the pin order in
``views/`` and the spare list are unchanged. Against release 1.1 it changes
the following:

- Mirroring: the kit's ``optimize_mirroring`` visits nets of equal length in
  the order of a hash table keyed by their addresses, so it mirrored one
  flip-flop in one build and not in another (run 029). ``flow/mirror.tcl``
  takes the same greedy steps in database order and mirrors a cell only when
  its nets get strictly shorter, and placement and the clock-tree stage call
  it in place of the kit's step. Its cost on one legal placement is 31 um
  more HPWL than the kit's step, of 2.37 m (0.001%).
- Pin access: the access points that pin access and the router store carry
  lists of their users in the order that threads reach them, so one global
  route gave two databases in three runs with the same layout (run 029).
  The global-route, detailed-route and ECO stages drop them before they
  write their databases (``flow/pin_access.tcl``), and the router computes
  them again.
- Thread counts: 4 a stage, and 8 for global route, detailed route and the
  routed ECO, fixed in ``flow/settings.mk`` with ``override ... :=`` and part
  of each stage's input hash. Neither the environment, make's command line,
  ``make -j`` nor ``SIGNOFF_THREADS`` changes a layout. ``CHECK_THREADS``
  sets the threads of checks that change no layout.
- The GDS is written without timestamps, and ``make views`` writes
  ``views/layout_checksum.txt`` (``flow/layout_checksum.py``), named under
  ``[[rebuilt]]``.
- Clock tree: branch buffers of the register tree whose net's slew reads
  over 0.12 ns at the slow corner's estimate become ``buf_16`` (13 of them).
  Buffers on the way to clock gates are left as built (run 030).
- Routed ECO: hold repair with a margin of 0.01 ns in place of 0.04 ns, so
  that it mends real misses and leaves met endpoints alone (run 030).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Release 1.1 (run 028)
     - Release 1.2 (runs 031 and 033, one layout)
   * - setup WNS at slow, func (sign-off)
     - +0.246 ns
     - +0.254 ns
   * - worst setup or recovery at slow, shift (sign-off)
     - +3.642 ns
     - +3.641 ns
   * - hold WNS at fast, both modes (sign-off)
     - +0.021 ns
     - +0.029 ns (the flow's own extraction: +0.012 ns)
   * - core-domain skew, own measure, slow / fast
     - 0.462 / 0.192 ns
     - 0.459 / 0.196 ns
   * - sign-off's clock_skew, clock slew at typical
     - 0.349 ns, 129 ps (limit 150 ps)
     - 0.302 ns, 74 ps
   * - ``clk`` insertion from the pin, views, slow / typ / fast
     - 2.201-2.641 / 1.412-1.687 / 0.979-1.163 ns
     - 2.181-2.618 / 1.403-1.684 / 0.976-1.162 ns (tests/clock_pins.tcl, run
       033)
   * - ``pclk`` insertion from the pin, views, slow / typ / fast
     - 0.449-0.458 / 0.286-0.293 / 0.198-0.204 ns
     - 0.449-0.458 / 0.286-0.293 / 0.198-0.204 ns
   * - ``clk`` mean insertion with the SDC's driving cell, slow / typ / fast
       (sign-off)
     - 2.585 / 1.659 / 1.142 ns
     - 2.599 / 1.669 / 1.151 ns
   * - ``pclk`` mean insertion, slow / typ / fast (sign-off)
     - 0.555 / 0.350 / 0.237 ns
     - 0.554 / 0.350 / 0.236 ns
   * - power on the workload (sign-off)
     - 123.2 mW
     - 123.4 mW
   * - power by group: clock network / registers / combinational / SRAMs
     - 16.13 / 34.95 / 16.45 / 55.66 mW
     - 16.31 / 34.94 / 16.47 / 55.66 mW
   * - static IR drop, worst rail (sign-off)
     - 0.123%
     - 0.127% (1.53 mV)
   * - grid current density, worst ratio to the DC limit
       (tests/current_density.py)
     - 0.258 (VSS, Metal1 cell pin)
     - 0.258 (VSS, Metal1 cell pin; run 033)
   * - placed cells (sign-off's layout check), spares among them
     - 43,928, 1,088
     - 43,834, 1,088 (the same list)
   * - utilization, routed
     - 56.7%
     - 56.7% (56.68%)
   * - wire
     - 2.79 m
     - 2.79 m (2,790,916 um)
   * - nets the routed ECO touched
     - 103 (45 hold buffers)
     - 5 (3 slew buffers, no hold buffer); the second round changed nothing

Release 1.0's power on the same workload, by the same groups, is 125.5 mW
(sign-off's power check on the release 1.0 layout, run 031). The clock
network takes 18.66 mW of it, registers 35.04, combinational logic 16.16 and
the SRAMs 55.66. The 2.3 mW that release 1.1 saved lies in the clock network
(-2.53 mW), whose tree had 1,290 intermediate ``buf_8`` against 1,418, and
14 ``buf_8`` dummy loads against 66. Registers (-0.09 mW), combinational
logic (+0.29 mW) and the SRAMs (equal) account for the rest. Why the tree
builder built a smaller tree on the release 1.1 placement was not found.

Release 1.2 left open the items under "Open and not covered" in that
release's README (``git show bd42365:README.md``). Those that still hold are
listed in Open and not covered, below.

Release 1.1
-----------

Release 1.1 is commit a71d24b (tag ``v1.1``), signed off by run 028 from a
clean checkout. **Commit a71d24b does not rebuild run 028's layout byte for
byte.** Its placement and clock-tree stages mirror cells in an order that
changes from run to run, and its global-route stage stores pin access data
in thread order (run 029), so a rebuild gives a layout of its own. Run 027,
the other build of a71d24b, placed one flip-flop the other way and gave
``final.odb`` 8a933471... against run 028's 890c15e6..., with the flow's own
setup slack at +0.228 ns and hold at +0.024 ns against +0.246 and +0.021 ns.
The same tie made two builds of the commit before it differ in 110 cells
after the clock tree (run 026). The pin order and spare list equal the
committed views in every build, but each such layout has to be signed off
on its own, and run 027's was not. A metal fix to release 1.1 has to start
from run 028's database, which only that run's build folder holds, not from
a rebuild. Against release 1.0 the release adds the following:

- Spare cells: 64 clusters of two ``sg13g2_sdfrbpq_1`` and one each of
  ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``,
  ``xnor2_1``, ``inv_1``, ``inv_4``, ``buf_4`` and ``buf_8``, inputs tied low
  by four ``tielo`` a cluster, outputs open. They are placed after global
  placement so that every register has a complete cluster within 150 um
  (doc/plan.rst, Spare cells). ``tests/spare_distance.py`` holds that bound
  on the final database, and ``views/spares.csv`` lists every spare, held to
  the layout by sign-off's rebuilt check.
- Clock pins: a ``sg13g2_buf_16`` beside the ``clk`` pin drives the trunk to
  the tree's two roots, and the ``pclk`` tree's single root sits at its pin,
  so each pin's load is one buffer input and 30 um of wire.
  ``tests/clock_pins.tcl`` judges the load and the insertion delay against
  release 1.0's figures (``tests/cases/clock_pins_1.0.txt``, run 023).
- ``scan_en`` in shift: the shift SDC times it against both clocks with
  10 ns outside the block in place of the case analysis, and a delay line of
  four ``sg13g2_dlygate4sd3_1`` behind its port buffer holds it back for hold
  on the launches against ``pclk`` (run 022). The reset crossings are judged
  in func, and shift has entries of its own for the resets that bypass their
  synchronizers in test mode.
- Grid current density: ``tests/current_density.py`` in ``make signoff``
  (``make signoff-density``).
- The sky130 reference's timing estimate buffers high-fanout nets in an
  OpenROAD session of its own (run 021).

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Figure
     - Release 1.0 (runs 017 to 019, 023)
     - Release 1.1 (run 028)
   * - setup WNS at slow, func (sign-off)
     - +0.192 ns
     - +0.246 ns
   * - setup at slow, shift (sign-off)
     - +3.940 ns (recovery from ``rst_n``)
     - +3.641 ns recovery, +4.713 ns setup
   * - hold WNS at fast, both modes (sign-off)
     - +0.031 ns
     - +0.021 ns
   * - ``scan_en`` in shift
     - not timed (case analysis)
     - setup +21.518 ns at slow, hold +0.386 ns at fast
       (flow/reports/scan_enable_slack.tcl; judged by sign-off's slack check)
   * - core-domain skew, own measure, slow / fast
     - 0.483 / 0.196 ns
     - 0.462 / 0.192 ns
   * - sign-off's clock_skew, clock slew
     - 0.309 ns, 67 ps
     - 0.349 ns, 129 ps (limit 150 ps)
   * - ``clk`` insertion from the pin, views, slow / typ / fast
     - 2.127-2.587 / 1.377-1.660 / 0.960-1.147 ns
     - 2.201-2.641 / 1.412-1.687 / 0.979-1.163 ns (pin buffer 0.100 / 0.060 /
       0.041 ns)
   * - ``pclk`` insertion from the pin, views, slow / typ / fast
     - 0.438-0.445 / 0.280-0.284 / 0.194-0.198 ns
     - 0.449-0.458 / 0.286-0.293 / 0.198-0.204 ns (pin buffer 0.085 / 0.055 /
       0.039 ns)
   * - ``clk`` mean insertion with the SDC's driving cell, slow / typ / fast
     - 3.330 / 2.051 / 1.338 ns
     - 2.585 / 1.659 / 1.142 ns
   * - clock pin load at slow, ``clk`` / ``pclk``
     - 0.340 / 0.035 pF
     - 0.021 / 0.022 pF
   * - power on the workload
     - 125.5 mW
     - 123.2 mW
   * - static IR drop, VDD / VSS
     - 0.157% / 0.128%
     - 0.123% / 0.118%
   * - grid current density, worst ratio to the DC limit
     - not checked
     - 0.258 (VSS, Metal1 cell pin)
   * - placed cells (sign-off's layout check)
     - 42,854
     - 43,928 (1,088 spares included)
   * - spare cells
     - none
     - 1,088 (832 gates and flip-flops, 256 ties; 3.0% of the logic cells)
   * - utilization, routed
     - 56.1%
     - 56.7%
   * - wire
     - 2.78 m
     - 2.79 m

Release 1.1 left open the items under "Open and not covered" in that
release's README (``git show a71d24b:README.md``), among them the layout
that its commit does not rebuild, which release 1.2 mends. The recipe above
builds a71d24b as a layout of its own.

Release 1.0
-----------

Release 1.0 is commit ee1722a (tag ``v1.0``), the flow of 7e4e56a and the
record of its layout. Run 018 signed it off with the release bars applied
(``--release``, nothing open) in 20 minutes on the build of run 017, and run
019 again from a clean checkout of ee1722a. It contains the RTL (frozen at
a8e711b), the testbench and model, the flow that builds the layout from
these files, the sign-off configurations with the specification's locked
limits, and the committed pin order of the three neighbours' edges
(``views/``). Its main figures are in the table of release 1.1 and in
doc/integration.rst.

Release 1.0 left open the items under "Open and not covered" in that
release's README (``git show ee1722a:README.md``), among them ``scan_en``
untimed by sign-off and the grid's current density unchecked, which release
1.1 mends.

Figures across releases
-----------------------

The cell counts of release 1.3 and their sources:

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Count
     - Value
     - Definition and source
   * - ``synth_cells``
     - 29,063
     - every standard cell of the copy's synthesized netlist (29,071
       instances less the 8 SRAMs; release 1.2's has 29,054); sign-off's size
       check, recorded in runs/signoff.csv
   * - ``logic_cells``
     - 27,347
     - the same netlist with its 1,679 buffers and 37 tie cells aside
       (release 1.2: 27,338); sign-off's size check, the figure held against
       "about 32,000 cells"
   * - own synthesis report
     - 27,347 logic, 1,649 buffers, 37 ties, 8 SRAMs
     - ``reports/synth_cells.txt``, counted on the hierarchical netlist
       before flattening, so its buffers differ by 30
   * - ``placed_cells``
     - 43,834
     - instances of the final database without fill, decap or tap cells (scan
       flip-flops, clock tree, repair and hold buffers, ties, antenna diodes
       and spares included); sign-off's layout check
   * - spare cells
     - 1,074 unused
     - release 1.2 placed 832 gates and flip-flops (3.0% of the logic cells)
       and 256 tie-low cells in 64 clusters. Release 1.3 renamed 3 of the
       flip-flops to registers and used 11 gates, which keep their
       ``spare_*`` names. ``views/spares_1.3.csv`` lists the 1,074 unused
       ones; part of ``placed_cells``

The synthesized netlist of the frozen RTL was the same file in every run
from a8e711b to release 1.2 (runs 008 to 033, 29,054 and 27,338 cells), and
it is the checkout's netlist again in release 1.3.1. Release 1.3's RTL adds
9 cells.

Estimates against extraction at the slow corner (runs 009, 012 and 014 for
release 1.0, runs 025 and 028 for release 1.1, runs 030 and 031 for release
1.2). Release 1.3 routes 38 nets on release 1.2's layout and has no
estimates of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 18 20 18

   * - Figure
     - Target
     - Run 007 (before)
     - Runs 014, 017 and 019 (1.0)
     - Run 028 (1.1)
     - Runs 030 and 031 (1.2)
   * - extracted setup WNS before the routed ECO
     - -0.15 ns or better
     - -1.193 ns
     - -0.097 ns (TNS -0.17 ns)
     - +0.245 ns (hold +0.016 ns at fast)
     - +0.254 ns (hold +0.010 ns at fast)
   * - nets the routed ECO touched
     - fewer than 100
     - 408
     - 35 in the first round, none in the second
     - 103 in the first round (45 hold buffers on 49 endpoints within the
       hold margin, 5 slew buffers), none in the second, so missed by 3; run
       025's layout took 27
     - 5 in the first round (3 slew buffers, no hold buffer), none in the
       second
   * - worst 200 endpoints: global-route slack within 0.15 ns of extracted
     - all 200
     - 66 (run 009)
     - 67; median gap -0.171 ns, largest -0.378 ns (global route pessimistic)
     - 103 on run 025's layout (``make correlate``); median gap -0.146 ns,
       largest -0.422 ns; not run on run 028's
     - 59; median gap -0.182 ns, largest -0.377 ns (global route pessimistic;
       ``make correlate``, run 031)

The last figure was missed in three attempts (runs 009 and 012): fitted
layer resistance and capacitance, timing-driven placement, and a
global-route capacitance scaled to centre the estimate. The second attempt
is kept, because it repairs a little too much rather than too little. The
spread that remains comes from single nets whose neighbours differ from the
layer average, which a global route cannot see.

Open and not covered
--------------------

These items hold for release 1.3's masks, and so for releases 1.3.1 and
1.3.2. The README lists each in one line.

Open:

- The 160 MHz part is studied, not built. Run 039's trial stopped at global
  route by plan, so detailed routing, the routed ECO and extraction at 6.25
  ns were not run, and neither was synthesis at that period. No fix of its
  table was tried, and its gains are estimates from the measured paths.
  Power, IR drop and the electrical checks at 160 MHz were not looked at.
- In the clear races, the edge at which the clear takes effect was measured
  from traces of every race at the 141 periods of run 040 (3 + floor(f +
  40/P) edges after the race's start). It is not derived from the
  specification, and the sweep's coverage from 4.5 to 20 ns rests on it. At
  five pairs of period and phase a later ``pclk`` edge meets a ``clk`` edge
  to the picosecond, after the race's STATUS read.
- Release 1.3 used the only two complete clusters within reach of the APB
  block, so 75 APB registers now lie beyond 150 um of a complete cluster
  (worst 228.4 um, ``apb_regs.bus_address[0]``, run 034). ``spare_041`` is
  the nearest complete one. A second metal fix there would have to use the
  leftover cells of ``spare_014`` (a flip-flop, an XOR, two buffers and two
  inverters whose pins lie under Metal2 wires) and ``spare_062`` (an O21AI,
  an A21OI, a NOR, an XOR, an XNOR and a ``buf_8``), or route farther. No
  base-layer cell can be added in a metal-only release. Release 1.2's
  database still holds every register within 140.6 um.
- The patch (``eco/eco_patch.tcl``) is written by hand from the two
  synthesized netlists, because no tool here computes a functional patch.
  Sign-off's equivalence check proves it against the copy's netlist, and
  its rtl check against the copy's RTL (run 034).
- The clear race of the ECO's testbench covers STATUS bit 5 only. Bits 0 to
  4 follow the same rule in the RTL, but their events are part of ERROR, by
  which the bench finds the clear's cycle (doc/verification.rst, Not
  covered).
- The patched routing repeated in two sessions from one input (run 034), in
  the clean build of run 035 and in five runs under the variants of
  ``tests/repeat_stage.py`` (run 037).
- Global-route slack of the worst 200 endpoints is within 0.15 ns of the
  extracted slack for 67 of them on release 1.0, not all (three attempts,
  runs 009 and 012), for 103 on run 025's release 1.1 layout and for 59 on
  the release 1.2 layout (run 031), where the estimate reads 0.182 ns
  pessimistic at the median.
- Repeat runs cover each stage from one saved input, three clean builds and
  the conditions named in run 030 (address randomization on and off, other
  build paths, an empty environment, runs side by side on a loaded
  machine). They cannot show that no tie is left that none of these runs
  happened to split, and other thread counts, hosts or tool builds were not
  tried. The checksum views, not these runs, are what holds a rebuild.
- A SPEF file differs from run to run in its ``*DATE`` header line, which
  OpenROAD's writer fills in. The repeat check compares SPEF files without
  it, and the checksum views hold no SPEF.
- The flow's own fast-corner hold after the routed ECO is +0.012 ns, where
  sign-off reads +0.029 ns (run 033). The ECO repairs hold only below
  0.01 ns, so met endpoints keep what the earlier stages left them.
- Release 1.1's commit does not rebuild its signed-off layout byte for byte
  (Release 1.1), so a metal fix to it can start only from run 028's own
  database.
- The clock-tree buffers on the way to the clock gates are left as the tree
  builder made them. Two ``buf_8`` of the macro tree drive about 2.6 mm each
  to the SRAM capture gates' trim buffers, with slews of about 0.34 ns at the
  slow corner's estimate, on no register or SRAM clock pin (run 030).
- The sky130 reference has no layout, so it has no SIGNOFF PASS of its own,
  and only the checks that need no layout ran on it. Its own timing estimate
  leaves out wires and the clock tree, buffers on a placement made for the
  estimate alone, and its SRAM has only a typical view.
- In the third estimate attempt, ``make correlate`` and the ECO's own report
  read the same SPEF differently on one ECC path into
  ``apb_regs.corrected_count[5]`` (+4.849 against +0.089 ns). The cause was
  not found (run 012). The two agreed exactly on the kept flow.

Not covered, as sign-off's notes say:

- the kit's density rules, since the block carries no metal fill
- the SRAMs' insides, which are the kit's black boxes
- glitch power, since the activity comes from a simulation without delays
- equivalence with ``scan_en`` or ``test_mode`` at 1, and of the
  ``scan_out`` ports
- memory-port check outputs that the rtl check compared on 20,000 random
  cycles without a proof (``mem_wcheck[1]`` and ``mem_wcheck[3]`` in release
  1.3, run 035, and ``mem_wcheck[3]`` alone in release 1.2, run 033)
- one control mutant that survives (96, the ``fma_kind`` register without
  reset), which is equivalent and is kept in the draw
- the crossing entries for the resets in shift (scheme "other"), which are
  listed with their reason and not verified

The kit's extra DRC rules are left out of the release runs, since sign-off
leaves them out of a release of over 10,000 cells. They ran once on the
release 1.3 layout beside run 035 (all 862 rules, 0 markers, on the GDS that
``views/layout_checksum_1.3.txt`` names), as on release 1.2 (run 031) and
release 1.0 (run 020). On release 1.1 they were not run.

Not checked by sign-off, and covered only by the project's own checks or not
at all:

- ``test_mode`` is held by case analysis in both modes, so its buffer tree
  is never timed. The scan shift check bounds its depth to 32 buffers, and
  failed on a 110-deep ``scan_en`` string in run 013.
- The grid's current density is an own check only
  (``tests/current_density.py``). It judges the DC limits of the technology
  LEF for ``VDD`` and ``VSS`` at the workload, and leaves out the SRAMs' own
  supply pins, signal and clock nets, AC, peak and RMS limits, and
  temperature (the kit gives the limits for 105 C, and the slow corner is
  125 C).
- The Liberty models leave out the clock driver, the derates and the clock
  uncertainty, so their arcs read 0.14 to 0.56 ns below flat timing (run
  011, release 1.0).
- No shift-mode timing model is written.
