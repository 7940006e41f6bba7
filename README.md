# Diopside-FPU

Diopside is the floating-point datapath of one node of a lattice-QCD array
chip, ported from sky130 to IHP SG13G2 as a second source. It takes one 96-bit
horizontal control word per cycle and runs two FP32 lanes with fused
multiply-add pipes, register files of four SRAM copies per lane, a SEC-DED
memory port, a torus send and receive port and an APB register block. The IHP
block is flat, targets 140 MHz and holds eight RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMs. The same RTL is synthesized for sky130hd at 85 MHz as the reference.

![layout](runs/layout.png)

The release 1.3 layout (run 034, whose checksums `views/layout_checksum_1.3.txt` holds): release 1.2's
layout with the metal-only patch, which changes nothing that shows at this scale.

## Status

The IHP block is **signed off as release 1.3** from a clean checkout:
`make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6` in a fresh
clone of commit 0de50f5 (tag `v1.3`) with an empty build folder and an empty
environment (run 035, 1 hour 13 minutes) gave SIGNOFF PASS for `signoff/diopside.toml`
with the release bars applied and `[frozen]` judged against release 1.2's
database (32 passed, the frozen check with 0 changes in each of its 12 items, rebuilt 6 of 6; not applicable: levels, faults), and every own check of `make signoff` passed. That
run built release 1.2's layout from release 1.2's own commit, and sign-off's
rebuilt check found it equal to release 1.2's committed checksum view, so
release 1.3 starts from release 1.2's masks. CI (`.ci/run`, which calls
`make ci`) passed in fresh clones of 0de50f5 and of 0016faf (the release
documents after the tag) with an empty HOME.

Release 1.3 adds STATUS bit 5 (ECC_CORRECTED) and ID 0x44500003 as a
metal-only change of release 1.2: the cells, their places, the pins, the pin
order, the outline and every mask from Via3 up are release 1.2's. Release 1.2
(commit bd42365, tag `v1.2`), release 1.1 (a71d24b, `v1.1`) and release 1.0
(ee1722a, `v1.0`) stay buildable from their commits; release 1.1's commit
does not rebuild its signed-off layout byte for byte (below).

The sky130 reference is synthesized only, now from release 1.3's RTL, so it
differs from the sky130 parts already built at STATUS bit 5 and at ID, which
read 0 and 0x44500001 there. Its sign-off runs the checks that need no layout
(lock, design, bench, coverage, mutants, size, goals and the early check), its
own timing estimate comes from `make timing_sky130`, and it matches the
patched IHP netlist cycle for cycle on the full testbench
(`tests/netlist_compare.sh`, `scan_out` aside, run 034). A full sign-off of
the reference needs a routed database, so that level has no SIGNOFF PASS of
its own.

## Release 1.3

Release 1.3 is commit 0de50f5 (tag `v1.3`), signed off by run 035 from a
clean checkout. It is the block's first metal-only change, made on release
1.2's spare cells (doc/plan.rst, Metal-only changes; runs/034).

- Function: STATUS bit 5, ECC_CORRECTED, is set at the end of cycle 1 of a
  load whose check finds one bit in error, stays set, is cleared by a write of
  1 to bit 5 (an event in the cycle of the clear is kept) and by the core
  reset, and is not part of ERROR. ID is 0x44500003 (bit 1 added), so
  software can tell a part with the bit from one without it
  (doc/interface.rst). The RTL change in `rtl/apb_regs.sv` is the one change
  after the freeze at a8e711b, and this specification change is its reason.
- Start: make builds release 1.2 from commit bd42365, its files taken from
  the history (`git archive` into `build/release-1.2`), by its own Makefile.
  Release 1.2's `views/layout_checksum.txt` stays committed and
  `[[rebuilt]]` holds that build to it. The checkout's RTL is synthesized only
  for `files.synth` and the sky130 reference.
- Patch: `flow/eco_patch.tcl` maps the difference between the old and new
  synthesized netlists onto clusters `spare_062` (APB inputs, `pclk`) and
  `spare_014` (STATUS, `clk`). Three spare flip-flops became
  `apb_regs.bus_write_data[5]`, `apb_regs.request_data[5]` and
  `apb_regs.status[5]`; eleven spare gates carry their next-state logic, the
  STATUS term of `snapshot[5]`, ID bit 1 and the two reset pins held at 1; a
  spare `buf_4` is the port buffer of `apb_pwdata[5]`. The new registers take
  their clocks from leaves with room under the fanout limit, `status[5]` its
  reset from the STATUS registers' reset tree, and they join scan chains 5
  and 8 with SCE from `scan_en` leaves behind the delay line.
- Routing: the 38 changed nets were routed in Metal1 to Metal3 with every
  other net held as a special net, and spliced into the patched DEF
  (`flow/eco_hold.py`, `flow/eco_route.tcl`, `flow/eco_final.tcl`). No diode
  was added, and the router met 0 markers and 0 antenna violations.
- Sign-off: `[frozen]` starts from release 1.2's `final.odb` and keeps
  `base_layers`, `pins`, `pin_order` and `outline`, with `layers` naming
  Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its
  figures: 3 cells added and 3 removed (the renamed flip-flops), 0 resized,
  0 moved, 38 nets rerouted. `files.synth` is the new synthesized netlist,
  which equiv proves against the patched layout. `views/spares.csv` is
  written again without the 14 used spares, and the patched layout has its
  own checksum view, `views/layout_checksum_1.3.txt`, beside release 1.2's.

Masks changed: Metal1, Via1, Metal2, Via2 and Metal3. Held: every base layer
(the same cells in the same places, fill included), Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and the pins.

| figure | release 1.2 (run 033) | release 1.3 (runs 034 and 035) |
|---|---|---|
| setup WNS at slow, func (sign-off) | +0.254 ns | +0.253 ns |
| worst setup or recovery at slow, shift (sign-off) | +3.641 ns | +3.641 ns |
| hold WNS at fast, both modes (sign-off) | +0.029 ns | +0.029 ns (the flow's own extraction: +0.012 ns) |
| core-domain skew, own measure, slow / fast | 0.459 / 0.196 ns | 0.459 / 0.196 ns over 5,626 sinks |
| sign-off's clock_skew, clock slew at typical | 0.302 ns, 74 ps | 0.302 ns, 74 ps |
| power on the workload (sign-off) | 123.37 mW | 123.38 mW |
| power by group: clock network / registers / combinational / SRAMs | 16.31 / 34.94 / 16.47 / 55.66 mW | 16.31 / 34.95 / 16.47 / 55.66 mW |
| static IR drop, worst rail (sign-off) | 0.127% (1.53 mV) | 0.127% (1.53 mV) |
| grid current density, worst ratio to the DC limit | 0.258 | 0.258 (run 034) |
| cells reused from the spares | none | 3 flip-flops, 11 gates (of 832 in the mix) |
| nets touched, wire added | none | 38 nets rerouted, 14 of them new; +1,098 um (2,790,916 to 2,792,014 um), 296 um of it on Metal1 |
| spares left | 1,088 in 64 complete clusters | 1,074 listed, 256 of them tie cells, in 62 complete clusters and two used ones |
| registers beyond 150 um of a complete cluster | none (worst 140.6 um) | 75, all APB registers around the two used clusters (worst 228.4 um); release 1.2's database still holds every register within 140.6 um |
| scan chains | 8 of 701 or 702, one of 59 | chain 5 of 702 and chain 8 of 61; the longest is still 702 |
| placed cells, utilization | 43,834, 56.68% | 43,834, 56.68% |

Not signed off or not checked in release 1.3: the items under "Open and not
covered" below.

To rebuild a release, clone the repository with its history, check out its
commit (tags do not travel with every clone) and run the same command in an
empty build folder:

    git checkout 0de50f5                        # release 1.3 (v1.3); bd42365 is 1.2, a71d24b is 1.1, ee1722a is 1.0
    ln -sfn /var/cache/diopside-build build     # any empty folder
    make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

Release 1.3's make builds release 1.2 from bd42365 in `build/release-1.2`
first, so it needs the repository's history, and then the patch. Release 1.2
alone is rebuilt by checking out bd42365 and running the same command.

## Release 1.2

Release 1.2 is commit bd42365 (tag `v1.2`), signed off by run 033 from a
clean checkout; run 032 built the same layout from another. The RTL is release 1.1's (frozen
at a8e711b), and the outline, the pin order in `views/` and the spare list
are unchanged. Against release 1.1 it changes:

- Mirroring: the kit's `optimize_mirroring` visits nets of equal length in
  the order of a hash table keyed by their addresses, so it mirrored one
  flip-flop in one build and not in another (run 029). `flow/mirror.tcl`
  takes the same greedy steps in database order and mirrors a cell only
  when its nets get strictly shorter; placement and the clock-tree stage
  call it in place of the kit's step. Its cost on one legal placement:
  31 um more HPWL than the kit's step, of 2.37 m (0.001%).
- Pin access: the access points that pin access and the router store carry
  lists of their users in the order that threads reach them, so one global
  route gave two databases in three runs with the same layout (run 029).
  The global-route, detailed-route and ECO stages drop them before they
  write their databases (`flow/pin_access.tcl`); the router computes them
  again.
- Thread counts: 4 a stage, 8 for global route, detailed route and the
  routed ECO, fixed in `flow/settings.mk` with `override ... :=` and part of
  each stage's input hash, so neither the environment, make's command line,
  `make -j` nor `SIGNOFF_THREADS` changes a layout. `CHECK_THREADS` sets
  the threads of checks that change no layout.
- The GDS is written without timestamps, and `make views` writes
  `views/layout_checksum.txt` (`flow/layout_checksum.py`), named under
  `[[rebuilt]]`.
- Clock tree: branch buffers of the register tree whose net's slew reads
  over 0.12 ns at the slow corner's estimate become `buf_16` (13 of them);
  buffers on the way to clock gates are left as built (run 030).
- Routed ECO: hold repair with a margin of 0.01 ns in place of 0.04 ns, so
  that it mends real misses and leaves met endpoints alone (run 030).

| figure | release 1.1 (run 028) | release 1.2 (runs 031 and 033, one layout) |
|---|---|---|
| setup WNS at slow, func (sign-off) | +0.246 ns | +0.254 ns |
| worst setup or recovery at slow, shift (sign-off) | +3.642 ns | +3.641 ns |
| hold WNS at fast, both modes (sign-off) | +0.021 ns | +0.029 ns (the flow's own extraction: +0.012 ns) |
| core-domain skew, own measure, slow / fast | 0.462 / 0.192 ns | 0.459 / 0.196 ns |
| sign-off's clock_skew, clock slew at typical | 0.349 ns, 129 ps (limit 150 ps) | 0.302 ns, 74 ps |
| `clk` insertion from the pin, views, slow / typ / fast | 2.201-2.641 / 1.412-1.687 / 0.979-1.163 ns | 2.181-2.618 / 1.403-1.684 / 0.976-1.162 ns (tests/clock_pins.tcl, run 033) |
| `pclk` insertion from the pin, views, slow / typ / fast | 0.449-0.458 / 0.286-0.293 / 0.198-0.204 ns | 0.449-0.458 / 0.286-0.293 / 0.198-0.204 ns |
| `clk` mean insertion with the SDC's driving cell, slow / typ / fast (sign-off) | 2.585 / 1.659 / 1.142 ns | 2.599 / 1.669 / 1.151 ns |
| `pclk` mean insertion, slow / typ / fast (sign-off) | 0.555 / 0.350 / 0.237 ns | 0.554 / 0.350 / 0.236 ns |
| power on the workload (sign-off) | 123.2 mW | 123.4 mW |
| power by group: clock network / registers / combinational / SRAMs | 16.13 / 34.95 / 16.45 / 55.66 mW | 16.31 / 34.94 / 16.47 / 55.66 mW |
| static IR drop, worst rail (sign-off) | 0.123% | 0.127% (1.53 mV) |
| grid current density, worst ratio to the DC limit (tests/current_density.py) | 0.258 (VSS, Metal1 cell pin) | 0.258 (VSS, Metal1 cell pin; run 033) |
| placed cells (sign-off's layout check), spares among them | 43,928, 1,088 | 43,834, 1,088 (the same list) |
| utilization, routed | 56.7% | 56.7% (56.68%) |
| wire | 2.79 m | 2.79 m (2,790,916 um) |
| nets the routed ECO touched | 103 (45 hold buffers) | 5 (3 slew buffers, no hold buffer); the second round changed nothing |

Release 1.0's power on the same workload, by the same groups (sign-off's
power check on the release 1.0 layout, run 031): 125.5 mW, of which the
clock network 18.66 mW, registers 35.04, combinational logic 16.16 and the
SRAMs 55.66. The 2.3 mW that release 1.1 saved lies in the clock network
(-2.53 mW): its tree had 1,290 intermediate `buf_8` against 1,418, and 14
`buf_8` dummy loads against 66; registers (-0.09 mW), combinational logic
(+0.29 mW) and the SRAMs (equal) account for the rest. Why the tree builder
built a smaller tree on the release 1.1 placement was not found.

A tool or kit update that changes the layout makes a new release:
`views/layout_checksum.txt` is never generated again to let a rebuild pass.

Not signed off or not checked in release 1.2: the items under "Open and not
covered" in that release's README (`git show v1.2:README.md`); those that
still hold are listed below for release 1.3.

To rebuild a release, clone the repository, check out its commit (tags do
not travel with every clone) and run the same command in an empty build
folder:

    git checkout bd42365                        # release 1.2 (v1.2); a71d24b is 1.1, ee1722a is 1.0
    ln -sfn /var/cache/diopside-build build     # any empty folder
    make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

Release 1.2 gives the layout of `views/layout_checksum.txt` byte for byte,
and sign-off's rebuilt check fails otherwise. Release 1.1 does not rebuild
its layout byte for byte (below), and release 1.0 did (runs 019 and 023).

## Release 1.1

Release 1.1 is commit a71d24b (tag `v1.1`), signed off by run 028 from a
clean checkout. **Commit a71d24b does not rebuild run 028's layout byte for
byte.** Its placement and clock-tree stages mirror cells in an order that
changes from run to run, and its global-route stage stores pin access data in
thread order (run 029), so a rebuild gives a layout of its own. Run 027,
the other build of a71d24b, placed one flip-flop the other way and gave
`final.odb` 8a933471... against run 028's 890c15e6..., with the flow's own
setup slack +0.228 ns and hold +0.024 ns against +0.246 and +0.021 ns; the
same tie made two builds of the commit before differ in 110 cells after the
clock tree (run 026). The pin order and spare list equal the committed views
in every build, but each such layout has to be signed off on its own, and
run 027 was not. A metal fix to release 1.1 has to start from run 028's
database, which only that run's build folder holds, not from a rebuild.
The release adds, against release 1.0:

- Spare cells: 64 clusters of two `sg13g2_sdfrbpq_1` and one each of
  `nand2_1`, `nor2_1`, `a21oi_1`, `o21ai_1`, `mux2_1`, `xor2_1`, `xnor2_1`,
  `inv_1`, `inv_4`, `buf_4` and `buf_8`, inputs tied low by four `tielo` a
  cluster, outputs open, placed after global placement so that every
  register has a complete cluster within 150 um (doc/plan.rst, Spare cells).
  `tests/spare_distance.py` holds that bound on the final database, and
  `views/spares.csv` lists every spare, held to the layout by sign-off's
  rebuilt check.
- Clock pins: a `sg13g2_buf_16` beside the `clk` pin drives the trunk to the
  tree's two roots, and the `pclk` tree's single root sits at its pin, so
  each pin's load is one buffer input and 30 um of wire.
  `tests/clock_pins.tcl` judges the load and the insertion delay against
  release 1.0's figures (`tests/cases/clock_pins_1.0.txt`, run 023).
- `scan_en` in shift: the shift SDC times it against both clocks with 10 ns
  outside the block in place of the case analysis, and a delay line of four
  `sg13g2_dlygate4sd3_1` behind its port buffer holds it back for hold on
  the launches against `pclk` (run 022). The reset crossings are judged in
  func, and shift has entries of its own for the resets that bypass their
  synchronizers in test mode.
- Grid current density: `tests/current_density.py` in `make signoff`
  (`make signoff-density`).
- The sky130 reference's timing estimate buffers high-fanout nets in an
  OpenROAD session of its own (run 021).

| figure | release 1.0 (runs 017 to 019, 023) | release 1.1 (run 028) |
|---|---|---|
| setup WNS at slow, func (sign-off) | +0.192 ns | +0.246 ns |
| setup at slow, shift (sign-off) | +3.940 ns (recovery from `rst_n`) | +3.641 ns recovery, +4.713 ns setup |
| hold WNS at fast, both modes (sign-off) | +0.031 ns | +0.021 ns |
| `scan_en` in shift | not timed (case analysis) | setup +21.518 ns at slow, hold +0.386 ns at fast (flow/reports/scan_enable_slack.tcl; judged by sign-off's slack check) |
| core-domain skew, own measure, slow / fast | 0.483 / 0.196 ns | 0.462 / 0.192 ns |
| sign-off's clock_skew, clock slew | 0.309 ns, 67 ps | 0.349 ns, 129 ps (limit 150 ps) |
| `clk` insertion from the pin, views, slow / typ / fast | 2.127-2.587 / 1.377-1.660 / 0.960-1.147 ns | 2.201-2.641 / 1.412-1.687 / 0.979-1.163 ns (pin buffer 0.100 / 0.060 / 0.041 ns) |
| `pclk` insertion from the pin, views, slow / typ / fast | 0.438-0.445 / 0.280-0.284 / 0.194-0.198 ns | 0.449-0.458 / 0.286-0.293 / 0.198-0.204 ns (pin buffer 0.085 / 0.055 / 0.039 ns) |
| `clk` mean insertion with the SDC's driving cell, slow / typ / fast | 3.330 / 2.051 / 1.338 ns | 2.585 / 1.659 / 1.142 ns |
| clock pin load at slow, `clk` / `pclk` | 0.340 / 0.035 pF | 0.021 / 0.022 pF |
| power on the workload | 125.5 mW | 123.2 mW |
| static IR drop, VDD / VSS | 0.157% / 0.128% | 0.123% / 0.118% |
| grid current density, worst ratio to the DC limit | not checked | 0.258 (VSS, Metal1 cell pin) |
| placed cells (sign-off's layout check) | 42,854 | 43,928 (1,088 spares included) |
| spare cells | none | 1,088 (832 gates and flip-flops, 256 ties; 3.0% of the logic cells) |
| utilization, routed | 56.1% | 56.7% |
| wire | 2.78 m | 2.79 m |

Not signed off or not checked in release 1.1: the items under "Open and not
covered" in that release's README (`git show a71d24b:README.md`), among them
the layout that its commit does not rebuild, which release 1.2 mends. The
recipe of the release 1.2 section builds it from a71d24b, as a layout of
its own.

## Release 1.0

Release 1.0 is commit ee1722a (tag `v1.0`): the flow of 7e4e56a and the
record of its layout. Run 018 signed it off with the release bars applied
(`--release`, nothing open) in 20 minutes on the build of run 017, and run
019 again from a clean checkout of ee1722a. It contains the RTL (frozen at a8e711b),
the testbench and model, the flow that builds the layout from these files,
the sign-off configurations with the specification's locked limits, and the
committed pin order of the three neighbours' edges (`views/`). The layout,
GDS and timing views are rebuilt, not committed:

    ln -sfn /var/cache/diopside-build build     # any empty folder
    make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

Not signed off or not checked in release 1.0: the items under "Open and not
covered" in that release's README (`git show v1.0:README.md`), among them
`scan_en` untimed by sign-off and the grid's current density unchecked,
which release 1.1 mends.

## Figures

Every figure below comes from the release 1.3 layout, whose checksums
`views/layout_checksum_1.3.txt` holds: built and checked by run 034 (the flow
of commit 12b37d2, which 0de50f5 keeps) and rebuilt byte for byte from a
clean checkout of 0de50f5 by run 035. Where the patch cannot change a
figure (outline, DRC of the base layers), the row names the release 1.2 run
that measured it. Each row names the run whose report gave it. runs/runs.csv lists every run, and
runs/NNN-*.rst records the decisive ones. The release 1.0 and 1.1 figures
are in the tables of the release sections above and in doc/integration.rst.

| target (specification) | measured | run |
|---|---|---|
| core clock 140 MHz, setup met at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | setup slack +0.253 ns (func); shift +3.641 ns, the worst of setup and recovery, `scan_en` included | 034 (sign-off) |
| hold met at slow and fast, 50 ps uncertainty | +0.029 ns fast, +0.147 ns slow, both modes | 034 (sign-off) |
| core-domain skew 0.6 ns or less, SRAM clock pins included | 0.459 ns at slow and 0.196 ns at fast over 5,626 sinks with the 16 SRAM pins (tests/check_skew.py); sign-off's clock_skew 0.302 ns, clock slew 74 ps (limit 150 ps) | 034 |
| about 32,000 cells | 27,347 logic cells and 29,063 synthesized cells (see the counts below); 43,834 placed cells, 1,085 of them named as spares, 11 of those used | 034 |
| 4:1 outline at 52% starting utilization, held as a goal | die 3417.12 x 854.28 um (2,919,177 um2, goal 2,919,100 to 2,919,250), core 3356.64 x 793.80 um, 51.9% at the start, 56.7% routed | 031 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified; 0 router markers, 2.79 m of wire | 034 |
| static IR drop 3% or less per rail | 0.127% (1.53 mV) on the worst rail at 123.4 mW on the workload (fed at the TopMetal1 block pins) | 034 (sign-off) |
| grid current density (own check) | worst ratio 0.258 of the LEF's DC limit (VSS, a Metal1 cell pin) | 034 (tests/current_density.py) |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle over the steady loop | 034 (bench) |
| slew, capacitance, fanout, port buffers | all met at every corner (sign-off's electrical check), the new port buffer of `apb_pwdata[5]` among them | 034 |
| DRC and LVS clean | DRC: 0 markers from the kit's main deck (run 035); the kit's extra rules, which sign-off leaves out of a release of over 10,000 cells, ran on the release 1.3 layout (same GDS by checksum): all 862 rules, 0 markers, 4,066 s (run 035); density not run (no fill). LVS passes with the SRAMs as the kit's black boxes (run 035) | 035 |
| antenna, stricter than the kit's deck | 0 markers; 4 gates accepted at ratios up to 209.7 (up to 220 against the limit of 200 is accepted) | 034 (tests/antenna_strict.sh) |
| spare cells within reach of every register (own bound 150 um) | on release 1.2's database, the start of any patch: 64 complete clusters, worst register 140.6 um from one. On the patched layout (figures only): 62 complete clusters, 75 APB registers beyond 150 um, worst 228.4 um | 034 (tests/spare_distance.py) |
| clock pin load 0.03 pF or less, insertion delay from the pin within 1.0's plus the pin buffer | 0.021 and 0.022 pF at slow; every corner within bounds (doc/integration.rst, Clocks) | 034 (tests/clock_pins.tcl) |
| sky130 reference at 85 MHz, no unmapped cells, same outputs as IHP | 31,748 logic cells (sign-off's count) from release 1.3's RTL, nothing unmapped; sign-off's lock, design, bench, coverage, mutants, size, goals and early checks pass; the patched IHP netlist and it give identical outputs in every cycle of all ten runs from three random starts and all ones, `scan_out` aside | 034 (tests/netlist_compare.sh) |
| sky130 reference timing (own figure) | estimate at 85 MHz, slow corner (ss, 100 C, 1.60 V), ideal clocks and no wires, after buffering every net to a fanout of 8 (1,804 buffers in 1,372 nets; the core reset's 444 loads behind 82 buffers, 9 deep): data paths +3.513 ns, reset recovery +7.146 ns, removal +0.247 ns, hold +0.039 ns. Before buffering the data paths met with 4.17 ns and the core reset's recovery missed by 11.42 ns | 034 (make timing_sky130) |

Cell counts, each with its source:

| count | value | definition and source |
|---|---|---|
| `synth_cells` | 29,063 | every standard cell of the synthesized netlist `build/diopside/synth.v` of release 1.3's RTL (29,071 instances less the 8 SRAMs; release 1.2's had 29,054); sign-off's size check, recorded in runs/signoff.csv |
| `logic_cells` | 27,347 | the same netlist with its 1,679 buffers and 37 tie cells aside; sign-off's size check, the figure held against "about 32,000 cells" |
| own synthesis report | 27,347 logic, 1,649 buffers, 37 ties, 8 SRAMs | `reports/synth_cells.txt`, counted on the hierarchical netlist before flattening, so its buffers differ by 30 |
| `placed_cells` | 43,834 | instances of the final database without fill, decap or tap cells (scan flip-flops, clock tree, repair and hold buffers, ties, antenna diodes and spares included); sign-off's layout check |
| spare cells | 1,074 unused | release 1.2 placed 832 gates and flip-flops (3.0% of the logic cells) and 256 tie-low cells in 64 clusters. Release 1.3 renamed 3 of the flip-flops to registers and used 11 gates, which keep their `spare_*` names. `views/spares.csv` lists the 1,074 unused ones; part of `placed_cells` |

The synthesized netlist was the same file in every run from a8e711b to
release 1.2 (runs 008 to 033, 29,054 and 27,338 cells); release 1.3's RTL
adds 9.

Estimates against extraction at the slow corner (runs 009, 012 and 014 for
release 1.0; runs 025 and 028 for release 1.1; runs 030 and 031 for release
1.2):

| figure | target | run 007 (before) | runs 014, 017 and 019 (1.0) | run 028 (1.1) | runs 030 and 031 (1.2) |
|---|---|---|---|---|---|
| extracted setup WNS before the routed ECO | -0.15 ns or better | -1.193 ns | -0.097 ns (TNS -0.17 ns) | +0.245 ns (hold +0.016 ns at fast) | +0.254 ns (hold +0.010 ns at fast) |
| nets the routed ECO touched | fewer than 100 | 408 | 35 in the first round, none in the second | 103 in the first round (45 hold buffers on 49 endpoints within the hold margin, 5 slew buffers), none in the second: missed by 3; run 025's layout took 27 | 5 in the first round (3 slew buffers, no hold buffer), none in the second |
| worst 200 endpoints: global-route slack within 0.15 ns of extracted | all 200 | 66 (run 009) | 67; median gap -0.171 ns, largest -0.378 ns (global route pessimistic) | 103 on run 025's layout (`make correlate`); median gap -0.146 ns, largest -0.422 ns; not run on run 028's | 59; median gap -0.182 ns, largest -0.377 ns (global route pessimistic; `make correlate`, run 031) |

The last figure was missed in three attempts (runs 009, 012): fitted layer
resistance and capacitance, timing-driven placement, and a global-route
capacitance scaled to centre the estimate. The second attempt is kept,
because it repairs a little too much rather than too little. The spread that
remains comes from single nets whose neighbours differ from the layer
average, which a global route cannot see.

## Open and not covered

Open:

- Release 1.3 used the only two complete clusters within reach of the APB
  block, so 75 APB registers now lie beyond 150 um of a complete cluster
  (worst 228.4 um, `apb_regs.bus_address[0]`; spare_041 is the nearest
  complete one). A second metal fix there would have to use the leftover
  cells of `spare_014` (a flip-flop, an XOR, two buffers and two inverters
  whose pins lie under Metal2 wires) and `spare_062` (an O21AI, an A21OI, a
  NOR, an XOR, an XNOR and a `buf_8`), or route farther. No base-layer cell
  can be added in a metal-only release.
- The patch (`flow/eco_patch.tcl`) is written by hand from the two
  synthesized netlists, because no tool here computes a functional patch.
  Sign-off's equivalence check proves it against the new netlist, and its rtl
  check against the RTL (run 034).
- The clear race of the testbench covers STATUS bit 5 only. Bits 0 to 4
  follow the same rule in the RTL, but their events are part of ERROR, by
  which the bench finds the clear's cycle.
- The patched routing repeated in two sessions from one input (run 034) and
  in the clean build of run 035. It has not been run under the other
  variants of `tests/repeat_stage.py`, which was not adapted to release
  1.3's Makefile and serves release 1.2's checkout.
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
  tried: the checksum view, not these runs, is what holds a rebuild.
- A SPEF file differs from run to run in its `*DATE` header line, which
  OpenROAD's writer fills in; the repeat check compares SPEF files without
  it, and the checksum view holds no SPEF.
- The flow's own fast-corner hold after the routed ECO is +0.012 ns (sign-off
  reads +0.029 ns): the ECO now repairs hold only below 0.01 ns, so met
  endpoints keep what the earlier stages left them.
- Release 1.1's commit does not rebuild its signed-off layout byte for byte
  (Release 1.1 above); a metal fix to it can start only from run 028's own
  database.
- The clock-tree buffers on the way to the clock gates are left as the tree
  builder made them: two `buf_8` of the macro tree drive about 2.6 mm each
  to the SRAM capture gates' trim buffers, with slews of about 0.34 ns at the
  slow corner's estimate, on no register or SRAM clock pin (run 030).
- The sky130 reference has no layout, so it has no SIGNOFF PASS of its own
  and only the checks that need no layout ran on it. Its own timing
  estimate leaves out wires and the clock tree, buffers on a placement made
  for the estimate alone, and its SRAM has only a typical view.
- In the third estimate attempt, `make correlate` and the ECO's own report
  read the same SPEF differently on one ECC path into
  `apb_regs.corrected_count[5]` (+4.849 against +0.089 ns). The cause was not
  found (runs/012). The two agreed exactly on the kept flow.

Not covered, as sign-off's notes say: the kit's density rules (the block
carries no metal fill), the SRAMs' insides (the kit's black boxes), glitch
power (activity from a simulation without delays), equivalence with
`scan_en` or `test_mode` at 1 and of the `scan_out` ports, and one
memory-port check outputs (`mem_wcheck[1]` and `mem_wcheck[3]` in release
1.3, run 034; `mem_wcheck[3]` alone in release 1.2, run 033) that the rtl
check compared on 20,000 random cycles without a proof. One control mutant
survives (96, the `fma_kind` register without reset), which is equivalent
and is kept in the draw. The crossing entries for the resets in shift
(scheme "other") are listed with their reason and not verified by sign-off.
The kit's extra DRC rules are left out of the release run (sign-off leaves
them out of a release of over 10,000 cells); they ran once on the release
1.3 layout beside run 035 (all 862 rules, 0 markers), as on release 1.2 (run
031) and release 1.0 (run 020); on release 1.1 they were not run.

Not checked by sign-off, and covered only by the project's own checks or not
at all: `test_mode` is held by case analysis in both modes, so its buffer
tree is never timed; the scan shift check bounds its depth (at most 32
buffers, failed on a 110-deep `scan_en` string in run 013). The grid's
current density is an own check only (`tests/current_density.py`): it judges
the DC limits of the technology LEF for `VDD` and `VSS` at the workload, and
leaves out the SRAMs' own supply pins, signal and clock nets, AC, peak and
RMS limits, and temperature (the kit gives the limits for 105 C, the slow
corner is 125 C). The Liberty models leave out
the clock driver, the derates and the clock uncertainty, so their arcs read
0.14 to 0.56 ns below flat timing (run 011, release 1.0). No shift-mode
timing model is written.

RTL freeze: the RTL of commit a8e711b is frozen, and release 1.3's
specification change (STATUS bit 5 and the ID) is the reason for the one
change after it, in `rtl/apb_regs.sv`. The outline is die
3417.12 x 854.28 um (2,919,177 um2), core 3356.64 x 793.80 um
(2,664,501 um2), and the locked limits hold it as a goal on the die area.

## Documents

| file | contents |
|---|---|
| doc/plan.rst | the plan: function, pipeline contract, units, floorplan, clocking, grid, budgets, wire estimates |
| doc/interface.rst | ports, control word, cycle of every port action, arithmetic, ECC, flags, registers, resets |
| doc/integration.rst | the abstract, supply, clocks, resets, pin order, test and what the views leave out, for the chip team |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| doc/verification.rst | the testbench, its runs, the own checks and what is not covered |
| runs/ | run table (runs.csv), sign-off's recorded figures (signoff.csv) and a record of each run that decided something |
| views/ | the pin order of the south, north and west edges, the list of unused spare cells, release 1.2's checksum view and release 1.3's, generated from the build and held to it by sign-off |

## Hand-off

`make views` leaves in `build/diopside/views/` the netlist (`diopside.v`, with
supplies `diopside_power.v`), the SDC of each mode (`diopside_func.sdc`,
`diopside_shift.sdc`), the abstract LEF (`diopside.lef`), Liberty timing
models at the slow, typical and fast corners (each written in a session of
its own), SPEF at each corner and the pin order along each edge
(`pins_south.csv` for the memory controller, `pins_north.csv` for the link
block, `pins_west.csv` for the sequencer, APB and test), and the spare cells
that are still unused, with their cell and origin (`spares.csv`, for the
next metal-only fix), and the checksum view `layout_checksum_1.3.txt`: the
MD5 of the synthesized netlist, the patch's databases, the final database,
DEF and GDS, with the thread counts and tool versions. Release 1.2's own
views, its `layout_checksum.txt` among them, are in
`build/release-1.2/build/diopside/views/`. These files are committed in
`views/`, and sign-off's rebuilt check fails if a layout moves a pin or a
spare, or differs from the committed layout in a single byte. `make gds` leaves `build/diopside/final.gds` and `final.odb`.
The sky130 reference netlist is `build/diopside_sky130/synth.v`, compared with
the IHP netlist cycle by cycle by `tests/netlist_compare.sh`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/ihp and rtl/sky130 hold the SRAM and clock-gate wrappers |
| model/ | Python reference model and the seed-table generator |
| tb/ | the self-checking testbench (top `diopside_tb`) |
| tests/ | case generator, generated cases (tests/cases) and the own checks |
| flow/ | Yosys and OpenROAD scripts, one per stage, constraints by mode, settings by stage, wire estimates (flow/rc.tcl), and the metal-only patch of release 1.3 (flow/eco_*) |
| signoff/ | sign-off configurations, the specification's limits and the open items (pending) |
| views/ | committed hand-off views (pin order, spare cells, layout checksums) |
| designs/ | design descriptions for both levels |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3. The kits are IHP SG13G2 and sky130A in
`$PDK_ROOT`, and the flow reads platform files from `$FLOW_HOME`. Nothing of
the kits is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the flow through placement with the floorplan check, early sign-off of both levels, and the short own checks (`.ci/run` calls it) |
| `make base`, `make eco_patch`, `make final`, `make gds`, `make views` | release 1.2's layout from its commit in `build/release-1.2`, the patch's connections, the patched layout, its GDS and views, in `build/diopside`; each stage is redone when the content of its inputs changes |
| `make place`, `make cts`, `make route`, `make fresh_final` | a fresh layout of the checkout's RTL in `build/fresh` with the flow of release 1.2, which CI takes through placement; it is not the released layout |
| `make synth_sky130`, `make timing_sky130` | the sky130 reference synthesis, and its own timing estimate at the slow corner without wires, after buffering high-fanout nets |
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff` on each, the own checks (`signoff-own`: skew, clock pins, scan shift, spare distance, strict antenna, netlist compare, four-state, receive depths) and the current density check (`signoff-density`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (in a run of its own) |
| `make signoff-density` | the current density check on sign-off's IR currents (after `signoff-ihp`) |
| `make correlate` | placement and global-route estimates against extraction on a routed database (`CORRELATE_ODB`) |
| `python3 tests/repeat_stage.py STAGE --from build/diopside --work DIR` | in a checkout of release 1.2 (bd42365): runs one stage (synth to views) again from the build's saved inputs, once a variant (`--variants plain,aslr_off,path,empty`: as is, under `setarch -R`, from a longer build path, in an empty environment), and fails unless every result has the build's MD5 (SPEF files without their `*DATE` line). Release 1.3's Makefile puts a fresh layout in `build/fresh` and the patch in `build/diopside`, and the tool was not adapted to it |

`build/` holds every result and is not committed. A clean checkout needs
about 1.2 hours for `make -j3 signoff SIGNOFF_FLAGS=--release` on this machine (run 035),
most of it to build release 1.2's layout.
