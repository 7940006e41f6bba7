# Diopside-FPU

Diopside is the floating-point datapath of one node of a lattice-QCD array
chip, ported from sky130 to IHP SG13G2 as a second source. It takes one 96-bit
horizontal control word per cycle and runs two FP32 lanes with fused
multiply-add pipes, register files of four SRAM copies per lane, a SEC-DED
memory port, a torus send and receive port and an APB register block. The IHP
block is flat, targets 140 MHz and holds eight RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMs. The same RTL is synthesized for sky130hd at 85 MHz as the reference.

![layout](runs/layout.png)

The release 1.2 layout (build A2 of run 030, whose checksums `views/layout_checksum.txt` holds).

## Status

The IHP block is **signed off as release 1.2** from a clean checkout:
`make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6` in a fresh clone
of commit bd42365 (tag `v1.2`) with an empty build folder and an empty
environment (run 033, 1 hour 29 minutes) gave SIGNOFF PASS for
`signoff/diopside.toml` with the release bars applied (31 passed; not
applicable: frozen, levels, faults), and every own check of `make signoff`
passed. Its layout is byte for byte the one that the commit's
`views/layout_checksum.txt` names, which sign-off's rebuilt check held: the
layout is a function of the commit. Every stage run again from one saved
input gave the same checksum (runs 029 and 030), a second clean checkout
built the same layout (run 032), the thread counts are fixed in the
committed settings, and a full sign-off of a checkout fails when its layout
parts from the committed one. CI (`.ci/run`, which calls `make ci`) passed
in a fresh clone of bd42365 with an empty HOME.

Release 1.1 (commit a71d24b, tag `v1.1`) and release 1.0 (commit ee1722a,
tag `v1.0`) stay buildable from their commits; release 1.1's commit does not
rebuild its signed-off layout byte for byte (below).

The sky130 reference is synthesized only. Its sign-off runs the checks that
need no layout (lock, design, bench, coverage, mutants, size, goals and the
early check), and its own timing estimate comes from `make timing_sky130`. A
full sign-off of the reference needs a routed database, so that level has no
SIGNOFF PASS of its own.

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
covered" below.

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

Every figure below comes from the release 1.2 layout, whose checksums
`views/layout_checksum.txt` holds: build A2 of run 030, checked by run 031,
and rebuilt byte for byte from clean checkouts by runs 032 and 033. Each row
names the run whose report gave it. runs/runs.csv lists every run, and
runs/NNN-*.rst records the decisive ones. The release 1.0 and 1.1 figures
are in the tables of the release sections above and in doc/integration.rst.

| target (specification) | measured | run |
|---|---|---|
| core clock 140 MHz, setup met at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | setup slack +0.254 ns (func); shift +3.641 ns, the worst of setup and recovery, `scan_en` included | 031 (sign-off) |
| hold met at slow and fast, 50 ps uncertainty | +0.029 ns fast, +0.147 ns slow, both modes | 031 (sign-off) |
| core-domain skew 0.6 ns or less, SRAM clock pins included | 0.459 ns at slow and 0.196 ns at fast over 5,625 sinks with the 16 SRAM pins (tests/check_skew.py); sign-off's clock_skew 0.302 ns, clock slew 74 ps (limit 150 ps) | 031 |
| about 32,000 cells | 27,338 logic cells and 29,054 synthesized cells (see the counts below); 43,834 placed cells, 1,088 of them spares | 031 |
| 4:1 outline at 52% starting utilization, held as a goal | die 3417.12 x 854.28 um (2,919,177 um2, goal 2,919,100 to 2,919,250), core 3356.64 x 793.80 um, 51.9% at the start, 56.7% routed | 031 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified; 0 router markers, 2.79 m of wire | 031 |
| static IR drop 3% or less per rail | 0.127% (1.53 mV) on the worst rail at 123.4 mW on the workload (fed at the TopMetal1 block pins) | 031 (sign-off) |
| grid current density (own check) | worst ratio 0.258 of the LEF's DC limit (VSS, a Metal1 cell pin); rails 0.202, vias 0.048 at most | 033 (tests/current_density.py) |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle over the steady loop | 031 (bench) |
| slew, capacitance, fanout, port buffers | all met at every corner (sign-off's electrical check) | 031 |
| DRC and LVS clean | DRC: 0 markers from the kit's main deck (run 033); the kit's extra rules, which sign-off leaves out of a release of over 10,000 cells, ran once on the release layout: the main deck and all six parts of the extra rules, 0 markers, 6,932 s (run 031); density not run (no fill). LVS passes with the SRAMs as the kit's black boxes (run 033) | 031, 033 |
| antenna, stricter than the kit's deck | 0 markers; 4 gates accepted at ratios up to 209.7 (up to 220 against the limit of 200 is accepted) | 031 (tests/antenna_strict.sh) |
| spare cells within reach of every register (own bound 150 um) | 64 complete clusters; worst register 140.6 um from one | 031 (tests/spare_distance.py) |
| clock pin load 0.03 pF or less, insertion delay from the pin within 1.0's plus the pin buffer | 0.021 and 0.022 pF at slow; every corner within bounds (doc/integration.rst, Clocks) | 031 (tests/clock_pins.tcl) |
| sky130 reference at 85 MHz, no unmapped cells, same outputs as IHP | 31,753 logic cells (sign-off's count), nothing unmapped; sign-off's lock, design, bench, coverage, mutants, size, goals and early checks pass; both netlists give identical outputs in every cycle of all ten runs from three random starts and all ones | 028 (tests/netlist_compare.sh) |
| sky130 reference timing (own figure) | estimate at 85 MHz, slow corner (ss, 100 C, 1.60 V), ideal clocks and no wires, after buffering every net to a fanout of 8 (1,794 buffers in 1,370 nets; the core reset's 443 loads behind 81 buffers, 7 deep): data paths +3.513 ns, reset recovery +7.912 ns, removal +0.266 ns, hold +0.039 ns. Before buffering the data paths met with 4.17 ns and the core reset's recovery missed by 11.37 ns | 021 (make timing_sky130) |

Cell counts, each with its source:

| count | value | definition and source |
|---|---|---|
| `synth_cells` | 29,054 | every standard cell of the synthesized netlist `build/diopside/synth.v` (29,062 instances less the 8 SRAMs); sign-off's size check, recorded in runs/signoff.csv |
| `logic_cells` | 27,338 | the same netlist with its 1,679 buffers and 37 tie cells aside; sign-off's size check, the figure held against "about 32,000 cells" |
| own synthesis report | 27,338 logic, 1,649 buffers, 37 ties, 8 SRAMs | `reports/synth_cells.txt`, counted on the hierarchical netlist before flattening, so its buffers differ by 30 |
| `placed_cells` | 43,834 | instances of the final database without fill, decap or tap cells (scan flip-flops, clock tree, repair and hold buffers, ties, antenna diodes and spares included); sign-off's layout check |
| spare cells | 1,088 | 832 gates and flip-flops (3.0% of the logic cells) and 256 tie-low cells, all named `spare_*`, in 64 clusters; counted in the final database by `tests/spare_distance.py` and listed in `views/spares.csv`; part of `placed_cells`, none of the others |

The synthesized netlist is the same file in every run since a8e711b, so the
first three rows hold for runs 008 to 033.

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
memory-port check output (`mem_wcheck[3]`; two in release 1.1, with
`mem_wcheck[1]`) that the rtl check compared on 20,000 random cycles
without a proof (run 033). One control mutant
survives (96, the `fma_kind` register without reset), which is equivalent
and is kept in the draw. The crossing entries for the resets in shift
(scheme "other") are listed with their reason and not verified by sign-off.
The kit's extra DRC rules are left out of the release run (sign-off leaves
them out of a release of over 10,000 cells); they ran once on the release
layout in run 031 (the main deck and all six extra parts, 0 markers; on release 1.0 all 862 rules gave 0 markers, run
020; on release 1.1 they were not run).

Not checked by sign-off, and covered only by the project's own checks or not
at all: `test_mode` is held by case analysis in both modes, so its buffer
tree is never timed; the scan shift check bounds its depth (at most 32
buffers, failed on a 110-deep `scan_en` string in run 013). The grid's
current density is an own check only (`tests/current_density.py`): it judges
the DC limits of the technology LEF for `VDD` and `VSS` at the workload, and
leaves out the SRAMs' own supply pins, signal and clock nets, AC, peak and
RMS limits, and temperature (the kit gives the limits for 105 C, the slow
corner is 125 C). The spare cells have never been used in a fix, so no
metal-only ECO has been tried on the layout. The Liberty models leave out
the clock driver, the derates and the clock uncertainty, so their arcs read
0.14 to 0.56 ns below flat timing (run 011, release 1.0). No shift-mode
timing model is written.

RTL freeze: the RTL of commit a8e711b is frozen. The outline is die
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
| views/ | the pin order of the south, north and west edges, the list of spare cells and the layout's checksum view, generated from the build and held to it by sign-off |

## Hand-off

`make views` leaves in `build/diopside/views/` the netlist (`diopside.v`, with
supplies `diopside_power.v`), the SDC of each mode (`diopside_func.sdc`,
`diopside_shift.sdc`), the abstract LEF (`diopside.lef`), Liberty timing
models at the slow, typical and fast corners (each written in a session of
its own), SPEF at each corner and the pin order along each edge
(`pins_south.csv` for the memory controller, `pins_north.csv` for the link
block, `pins_west.csv` for the sequencer, APB and test), and the spare cells
with their cell and origin (`spares.csv`, for a metal-only fix), and the
checksum view `layout_checksum.txt`: the MD5 of every stage's result from
the netlist to the GDS, with the thread counts and tool versions
(doc/integration.rst, Rebuilding the layout). These five files are committed
in `views/`, and sign-off's rebuilt check fails if a new layout moves a pin
or a spare, or differs from the committed layout in a single byte. `make gds` leaves `build/diopside/final.gds` and `final.odb`.
The sky130 reference netlist is `build/diopside_sky130/synth.v`, compared with
the IHP netlist cycle by cycle by `tests/netlist_compare.sh`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/ihp and rtl/sky130 hold the SRAM and clock-gate wrappers |
| model/ | Python reference model and the seed-table generator |
| tb/ | the self-checking testbench (top `diopside_tb`) |
| tests/ | case generator, generated cases (tests/cases) and the own checks |
| flow/ | Yosys and OpenROAD scripts, one per stage, constraints by mode, settings by stage, wire estimates (flow/rc.tcl) |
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
| `make cts`, `make route`, `make gds`, `make views` | the IHP flow up to that stage; each stage is redone when the content of its inputs changes |
| `make synth_sky130`, `make timing_sky130` | the sky130 reference synthesis, and its own timing estimate at the slow corner without wires, after buffering high-fanout nets |
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff` on each, the own checks (`signoff-own`: skew, clock pins, scan shift, spare distance, strict antenna, netlist compare, four-state, receive depths) and the current density check (`signoff-density`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (in a run of its own) |
| `make signoff-density` | the current density check on sign-off's IR currents (after `signoff-ihp`) |
| `make correlate` | placement and global-route estimates against extraction on a routed database (`CORRELATE_ODB`) |
| `python3 tests/repeat_stage.py STAGE --from build/diopside --work DIR` | runs one stage (synth to views) again from the build's saved inputs, once a variant (`--variants plain,aslr_off,path,empty`: as is, under `setarch -R`, from a longer build path, in an empty environment), and fails unless every result has the build's MD5 (SPEF files without their `*DATE` line) |

`build/` holds every result and is not committed. A clean checkout needs
about 1.5 hours for `make -j3 signoff SIGNOFF_FLAGS=--release` on this machine (run 019).
