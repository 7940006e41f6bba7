# Diopside-FPU

Diopside is the floating-point datapath of one node of a lattice-QCD array
chip, ported from sky130 to IHP SG13G2 as a second source. It takes one 96-bit
horizontal control word per cycle and runs two FP32 lanes with fused
multiply-add pipes, register files of four SRAM copies per lane, a SEC-DED
memory port, a torus send and receive port and an APB register block. The IHP
block is flat, targets 140 MHz and holds eight RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMs. The same RTL is synthesized for sky130hd at 85 MHz as the reference.

![layout](runs/layout.png)

The release 1.3 layout (run 034). Its metal-only patch on release 1.2's
layout changes nothing that shows at this scale.

## Status

The shipped part has **release 1.3's masks**: release 1.2's layout with a
metal-only ECO that adds STATUS bit 5 (ECC_CORRECTED) and ID 0x44500003.
Release 1.3, commit 0de50f5 (tag `v1.3`), was signed off by run 035 from a
clean clone with its history (SIGNOFF PASS with the release bars, 32 passed,
the frozen check with 0 changes in each of its 12 items, every own check
passed).

Release 1.3.2, commit 030bdb9 (tag `v1.3.2`), ships the same masks and was
signed off by run 041 from `git clone --depth 1` of that commit: SIGNOFF
PASS with the release bars for `diopside` (31 passed) and `diopside_eco1`
(32 passed, frozen 12 of 12), both layouts rebuilt equal to their checksum
views, every own check passed, 1 hour 29 minutes (doc/releases.rst, Release
1.3.2). It changes only the ECO's testbench and CI, and adds a study for a
faster part:

- The clear race on STATUS bit 5 now sets the phase of `pclk` for each race,
  so the bench holds at any core period. It passes at all 141 periods from
  5.00 to 12.00 ns (run 040), where the old races missed the clear's cycle at
  16 of them, 6.25 ns among them. The patched RTL and both checksum views are
  unchanged.
- Release 1.2's layout was timed at 160 MHz (6.25 ns) with
  `flow/diopside_160.sdc`, which `flow/sdc_period.py` writes from the
  released constraints. It misses by 0.636 ns on 289 endpoints in six
  classes, and the same floorplan and settings placed again with that SDC
  meet it at global route with +0.048 ns (run 039). doc/plan.rst, A 160 MHz
  speed grade, gives the cause, fix and gain for each class. No sign-off
  configuration reads the new SDC.
- CI (`.ci/run`, which calls `make ci`; the Commands table lists what it
  runs) now runs three steps at a time. On 030bdb9 it passed in 10 minutes
  25 seconds from a fresh clone on an idle machine; one step at a time it
  had taken 17 minutes 28 seconds on 5656ca9 (run 041).

Release 1.3.1, commit ad53a11 (tag `v1.3.1`), first built those masks from a
shallow clone, with the frozen design in the checkout and the ECO as a patch
in `eco/` that make applies to a copy (run 038). The figures below are of
those masks, which every later release rebuilds byte for byte.

| level | configuration | what it signs off |
|---|---|---|
| `diopside_eco1` | `signoff/diopside_eco1.toml` | the shipped part: the patched copy and the ECO layout in `build/diopside_eco1`, with `[frozen]` against `build/diopside/final.odb` and the plan of the change as goals |
| `diopside` | `signoff/diopside.toml` | the frozen design, release 1.2's layout in `build/diopside` |
| `diopside_sky130` | `signoff/diopside_sky130.toml` | the sky130 reference of the frozen RTL, as the sky130 parts in the field were built (ID 0x44500001, STATUS bit 5 reads 0); synthesized only, so only the checks without a layout |

Every target of the specification is met on release 1.3's masks (Figures),
and what is left open is listed at the end. Every release, with its changes,
figures and rebuild recipe, is in doc/releases.rst.

## Figures

Every figure is of release 1.3's masks, which release 1.3.2 ships. They come
from run 034 (the flow of commit 12b37d2) and run 035 (a clean clone of
0de50f5, which rebuilt run 034's layout byte for byte), when the ECO was
signed off under the level name `diopside`. Runs 036 (commit 1041df7), 038
(release 1.3.1, ad53a11) and 041 (release 1.3.2, 030bdb9) gave the same
figures at the level `diopside_eco1`. Where the patch cannot change a
figure, the row names the release 1.2 run that measured it. Release 1.2's
figure stands beside where it differs. runs/runs.csv lists every run,
runs/NNN-*.rst records the decisive ones, and doc/releases.rst has the
figures of every release.

| target (specification) | release 1.3 | run | release 1.2, where it differs |
|---|---|---|---|
| core clock 140 MHz, setup met at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | setup slack +0.253 ns (func); shift +3.641 ns, the worst of setup and recovery, `scan_en` included | 034 (sign-off) | +0.254 ns func (run 033) |
| hold met at slow and fast, 50 ps uncertainty | +0.029 ns fast, +0.147 ns slow, both modes | 034 (sign-off) | |
| core-domain skew 0.6 ns or less, SRAM clock pins included | 0.459 ns at slow and 0.196 ns at fast over 5,626 sinks with the 16 SRAM pins (tests/check_skew.py); sign-off's clock_skew 0.302 ns, clock slew 74 ps (limit 150 ps) | 034 | over 5,625 sinks (run 033) |
| about 32,000 cells | 27,347 logic cells, 29,063 synthesized cells; 43,834 placed cells, 1,085 of them named as spares, 11 of those used | 034 | 27,338 and 29,054; 1,088 spares, none used (run 033) |
| 4:1 outline at 52% starting utilization, held as a goal | die 3417.12 x 854.28 um (2,919,177 um2, goal 2,919,100 to 2,919,250), core 3356.64 x 793.80 um, 51.9% at the start, 56.7% routed | 031 | |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified; 0 router markers, 2,792,014 um of wire, 296 um of it on Metal1 | 034 | 2,790,916 um, none on Metal1 (run 033) |
| static IR drop 3% or less per rail | 0.127% (1.53 mV) on the worst rail at 123.38 mW on the workload, fed at the TopMetal1 block pins | 034 (sign-off) | 123.37 mW (run 033) |
| grid current density (own check) | worst ratio 0.258 of the LEF's DC limit (VSS, a Metal1 cell pin) | 034 (tests/current_density.py) | |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle over the steady loop | 034 (bench) | |
| slew, capacitance, fanout, port buffers | all met at every corner (sign-off's electrical check), the new port buffer of `apb_pwdata[5]` among them | 034 | |
| DRC and LVS clean | DRC: 0 markers from the kit's main deck; the kit's extra rules beside run 035 on the same GDS, all 862 rules, 0 markers; density not run (no fill). LVS passes with the SRAMs as the kit's black boxes | 035 | extra rules 0 markers (run 031) |
| antenna, stricter than the kit's deck | 0 markers; 4 gates accepted at ratios up to 209.7 (up to 220 against the limit of 200 is accepted) | 034 (tests/antenna_strict.sh) | |
| spare cells within reach of every register (own bound 150 um) | figures only: 62 complete clusters, 75 APB registers beyond 150 um of one, worst 228.4 um | 034 (tests/spare_distance.py) | 64 complete clusters, worst register 140.6 um (run 034, on release 1.2's database) |
| clock pin load 0.03 pF or less, insertion delay from the pin within 1.0's plus the pin buffer | 0.021 and 0.022 pF at slow; every corner within bounds (doc/integration.rst, Clocks) | 034 (tests/clock_pins.tcl) | |
| metal-only change within the plan of the change (doc/plan.rst, Metal-only changes) | frozen check: 0 changes in base layers, pins, pin order, outline and Via3 to TopMetal2; 3 cells added, 3 removed, 0 resized, 0 moved, 38 nets rerouted | 035 (sign-off) | |
| sky130 reference at 85 MHz, no unmapped cells, same outputs as IHP | the copy's sky130 netlist: 31,748 logic cells, nothing unmapped; it and the patched IHP netlist give identical outputs in every cycle of all ten runs from three random starts and all ones, `scan_out` aside | 034 (tests/netlist_compare.sh) | the frozen RTL's: 31,753 logic cells (run 028) |
| sky130 reference timing (own figure) | estimate at 85 MHz, slow corner, ideal clocks and no wires, after buffering every net to a fanout of 8: data paths +3.513 ns, reset recovery +7.146 ns, removal +0.247 ns, hold +0.039 ns | 034 (make timing_sky130) | recovery +7.912 ns, removal +0.266 ns (run 021) |

## Building and signing off

In a checkout of release 1.3.2, with `build/` a link to a folder of your
choice, one command builds and signs off every level:

    ln -sfn /var/cache/diopside-build build     # any empty folder
    make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

make builds release 1.2's layout in `build/diopside` from the checkout,
writes the patched copy to `build/diopside_eco1/source`, synthesizes it for
IHP and sky130, runs the ECO on `build/diopside/final.odb` into
`build/diopside_eco1`, and then runs `signoff` on the three levels with the
own checks of both IHP layouts. `make signoff-eco`, `make signoff-ihp` and
`make signoff-sky130` sign off one level each. Release 1.3.2's run of the
command took 1 hour 29 minutes from a shallow clone on an idle machine (run
041). Release 1.3
(0de50f5) and the older releases need a clone with its history
(doc/releases.rst, Rebuilding a release).

The shipped part's views are in `build/diopside_eco1/views` and its GDS is
`build/diopside_eco1/final.gds`. `build/diopside/views` holds release 1.2's
(doc/integration.rst).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the frozen SystemVerilog, one module per file; rtl/ihp and rtl/sky130 hold the SRAM and clock-gate wrappers |
| model/ | Python reference model and the seed-table generator |
| tb/ | the self-checking testbench (top `diopside_tb`) |
| tests/ | case generator, generated cases (tests/cases) and the own checks |
| flow/ | Yosys and OpenROAD scripts, one per stage, constraints by mode, settings by stage, wire estimates (flow/rc.tcl) |
| eco/ | release 1.3's ECO: the patch of the sources, the script that applies it to a copy, its make stages (eco/eco.mk) and the patch scripts of the layout |
| signoff/ | sign-off configurations, the specification's limits and the open items (pending) |
| designs/ | design descriptions of the three levels |
| views/ | committed hand-off views: pin order, the spare lists of release 1.2 (spares.csv) and 1.3 (spares_1.3.csv), the checksum views of both layouts |
| doc/ | plan, interface, integration, design review, verification and the release history (doc/releases.rst) |
| runs/ | run table (runs.csv), sign-off's recorded figures (signoff.csv) and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3. The kits are IHP SG13G2 and sky130A in
`$PDK_ROOT`, and the flow reads platform files from `$FLOW_HOME`. Nothing of
the kits is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it as `make -j3 --output-sync=target ci`, 10 min 25 s on 030bdb9, run 041): bench, coverage and mutants of the frozen design; bench and mutants of the patched copy, and its bench again at 6.25 ns; the frozen layout through placement with the floorplan check; early sign-off of every level; four-state on both sources, receive depths, the stale-patch check and the 160 MHz SDC check |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco1`, `final`, `gds`, `parasitics`, `views`, `timing` | release 1.2's layout from the checkout, one stage each, in `build/diopside`; each stage is redone when the content of its inputs changes |
| `make eco_source`, `eco_synth`, `eco_synth_sky130` | the patched copy in `build/diopside_eco1/source`, and its synthesis for IHP and for sky130 (`build/diopside_eco1_sky130`) |
| `make eco_patch`, `eco_final`, `eco_gds`, `eco_parasitics`, `eco_views`, `eco_timing`, `eco` | the ECO on the frozen layout, its GDS, parasitics, views and own timing, in `build/diopside_eco1`; `make eco` builds them all |
| `make synth_sky130`, `make timing_sky130` | the sky130 reference synthesis of the frozen RTL, and its own timing estimate at the slow corner without wires, after buffering high-fanout nets |
| `make signoff` | every level to GDS and views, `signoff` on each, the own checks of both IHP layouts (`signoff-own`, `signoff-eco-own`) and their current density (`signoff-density`, `signoff-eco-density`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (in a run of its own) |
| `make speed_released`, `speed_trial`, `speed_signoff`, `speed_sdc` | release 1.2's layout timed by class at 6.25 ns with `flow/diopside_160.sdc`, one trial of place, cts and grt with that SDC in `build/diopside_160`, sign-off's slack check of the same layout, and the check that the SDC follows the released one |
| `python3 tests/period_sweep.py` | design and bench of the patched copy at every core period from 5.00 to 12.00 ns (`--periods 6.25` for one), with the clear race counts in a table |
| `make correlate` | placement and global-route estimates against extraction on a routed database of `build/diopside` (`CORRELATE_ODB`) |
| `python3 tests/repeat_stage.py STAGE --from build/diopside --work DIR` | one stage again from the build's saved inputs, once a variant (`--variants plain,aslr_off,path,empty`), failing unless every result has the build's MD5; an ECO stage is named `eco_STAGE` and takes `--from build/diopside_eco1 --base build/diopside` |

`build/` holds every result and is not committed.

## Open and not covered

Each item is given in detail in doc/releases.rst, Open and not covered,
unless another place is named.

Open:

- The 160 MHz part is studied, not built: the trial was not routed or extracted, no fix of run 039 was tried, and its gains are estimates.
- The clear race's relation between phase and clear edge was measured from traces at 141 periods, not derived (run 040).
- 75 APB registers lie beyond 150 um of a complete spare cluster after the ECO (worst 228.4 um, run 034).
- The patch is written by hand from the two synthesized netlists and rests on sign-off's equivalence proof (run 034).
- The clear race of the ECO's testbench covers STATUS bit 5 only (doc/verification.rst, Not covered).
- Global-route slack is within 0.15 ns of extraction for 59 of the worst 200 endpoints on release 1.2's layout, not all (run 031).
- Repeat runs (every stage, runs 030 and 037) cannot show that no tie is left, and other thread counts, hosts and tool builds were not tried.
- SPEF files differ in their `*DATE` line, and the checksum views hold no SPEF.
- The flow's own fast-corner hold after the routed ECO is +0.012 ns, sign-off's +0.029 ns (run 033).
- Release 1.1's commit does not rebuild its signed-off layout (doc/releases.rst, Release 1.1).
- Two `buf_8` on the way to the SRAM capture gates have slews of about 0.34 ns at the slow estimate (run 030).
- The sky130 reference has no layout and no SIGNOFF PASS, and its timing estimate leaves out wires and the clock tree.
- `make correlate` and the ECO's report read one ECC path differently in run 012, for a cause not found.

Not covered by sign-off:

- the kit's density rules, since the block carries no metal fill
- the SRAMs' insides, which are the kit's black boxes
- glitch power
- equivalence with `scan_en` or `test_mode` at 1, and of the `scan_out` ports
- `mem_wcheck[1]` and `mem_wcheck[3]`, compared on 20,000 random cycles without a proof (run 035)
- one equivalent control mutant (96, `fma_kind` without reset), kept in the draw
- the crossing entries for the resets in shift (scheme "other")
- the kit's extra DRC rules in the release runs, which ran beside run 035 on the same GDS with 0 markers

Covered only by own checks or not at all:

- the `test_mode` tree, held by case analysis and bounded in depth by the scan shift check
- the grid's current density, an own check of DC limits only (doc/integration.rst, Current density)
- the Liberty models' clock driver, derates and uncertainty, which they leave out (run 011)
- a shift-mode timing model, which is not written
