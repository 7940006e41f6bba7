# Diopside-FPU

Diopside is the floating-point datapath of one node of a lattice-QCD array
chip, ported from sky130 to IHP SG13G2 as a second source. It takes one 96-bit
horizontal control word per cycle and runs two FP32 lanes with fused
multiply-add pipes, register files of four SRAM copies per lane, a SEC-DED
memory port, a torus send and receive port and an APB register block. The IHP
block is flat, targets 140 MHz and holds eight RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMs. The same RTL is synthesized for sky130hd at 85 MHz as the reference.

![layout](runs/layout.png)

## Status

The IHP block is **signed off as release 1.0** from a clean checkout:
`make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6` in a fresh clone
of commit ee1722a (tag `v1.0`) with an empty build folder (run 019, 1 hour
26 minutes) gave SIGNOFF PASS for `signoff/diopside.toml` with the release
bars applied (31 passed; not applicable: frozen, levels, faults), and every
own check of `make signoff` passed, the strict antenna probe among them. Its
layout is byte for byte that of runs 017 and 018. In release mode sign-off
ran the kit's main DRC deck (590 rules, 0 markers) and left out the kit's
extra rules, which it does not run on a release of over 10,000 cells. A
separate `signoff run --only drc` of the same layout (run 020, 5,163 s) ran
all 862 rules, the extra ones included, with 0 markers.

How the release layout came about:
Run 014 was `make -j3 signoff SIGNOFF_FLAGS="--record --release"
SIGNOFF_THREADS=6` from a fresh clone of commit ed0614d with an empty build
folder. It built both kits and the IHP layout through the first routed ECO
round and stopped in the second round on a resizer error (RSZ-0074). Three
fixes to the routed ECO followed (commits 4de9cf4, dd82621 and 7e4e56a,
runs/014-clean-signoff.rst), and each time the same `make` command continued
in the same build. make kept synthesis to detailed routing, whose inputs did
not change in content, and rebuilt the two ECO rounds, the GDS, the views,
sign-off and the own checks. Run 017 is that continuation at 7e4e56a. Its
layout and own checks passed, and its sign-off stopped at once, because
`signoff` takes `--record` and `--release` only in separate runs. A
`--record` run of the checks that write runs/signoff.csv followed, and the
record was committed as ee1722a, which changes no flow file. Run 018 is
`make -j3 signoff SIGNOFF_FLAGS=--release` at ee1722a in the same build.
Run 019 then repeated it all in one uninterrupted run from a fresh clone of
ee1722a.

The sky130 reference is synthesized only. Its sign-off runs the checks that
need no layout (lock, design, bench, coverage, mutants, size, goals and the
early check), and its own timing estimate comes from `make timing_sky130`. A
full sign-off of the reference needs a routed database, so that level has no
SIGNOFF PASS of its own. CI (`.ci/run`, which calls `make ci`) passed in a
fresh clone of 81ca66e, the commit after the release, with an empty HOME.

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

Not signed off or not checked in the release: the items under "Open and not
covered" below.

## Figures

Every figure below comes from the release layout, which run 017 built at
commit 7e4e56a, run 018 signed off at ee1722a in the same build, and run 019
rebuilt and signed off from a clean checkout of ee1722a with equal figures. Each row
names the run whose report gave it, and where both ran the check they gave
the same figure. runs/runs.csv lists every run, and runs/NNN-*.rst records
the decisive ones.

| target (specification) | measured | run |
|---|---|---|
| core clock 140 MHz, setup met at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | setup slack +0.192 ns (func), +3.940 ns (shift, a recovery path from `rst_n`) | 018 (sign-off) |
| hold met at slow and fast, 50 ps uncertainty | +0.031 ns fast, +0.127 ns slow, both modes | 018 (sign-off) |
| core-domain skew 0.6 ns or less, SRAM clock pins included | 0.483 ns at slow and 0.196 ns at fast over 5,625 sinks with the 16 SRAM pins (tests/check_skew.py); sign-off's clock_skew 0.309 ns, clock slew 67 ps (run 018) | 017, 018 |
| about 32,000 cells | 27,338 logic cells and 29,054 synthesized cells (see the counts below); 42,854 placed cells | 017, 018 |
| 4:1 outline at 52% starting utilization, held as a goal | die 3417.12 x 854.28 um (2,919,177 um2, goal 2,919,100 to 2,919,250), core 3356.64 x 793.80 um, 51.9% at the start, 56.1% routed | 017, 018 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified; 0 router markers, 2.78 m of wire | 017, 018 |
| static IR drop 3% or less per rail | 0.157% (1.89 mV) on VDD and 0.128% on VSS at 125.5 mW on the workload (fed at the TopMetal1 block pins) | 017, 018 |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle over the steady loop | 018 (bench) |
| slew, capacitance, fanout, port buffers | all met at every corner (sign-off's electrical check, run 018); the worst slew is 0.565 ns against 0.595 ns on an SRAM data pin | 017, 018 |
| DRC and LVS clean | DRC: 0 markers from the kit's main deck (run 018) and from all 862 rules with the extra ones (run 020, `--only drc`); density not run (no fill). LVS passes with the SRAMs as the kit's black boxes (run 018) | 018, 020 |
| antenna, stricter than the kit's deck | 0 markers; 2 gates accepted at ratio 211.8 (up to 220 against the limit of 200 is accepted) | 017, 018 (tests/antenna_strict.sh) |
| sky130 reference at 85 MHz, no unmapped cells, same outputs as IHP | 31,753 logic cells (sign-off's count), nothing unmapped; sign-off's lock, design, bench, coverage, mutants, size, goals and early checks pass; both netlists give identical outputs in every cycle of all ten runs from three random starts and all ones | 017, 018 (tests/netlist_compare.sh) |
| sky130 reference timing (own figure) | synthesis estimate at 85 MHz, slow corner (ss, 100 C, 1.60 V), ideal clocks and no wires: every data path meets with 4.17 ns to spare; setup WNS -11.37 ns on the 443 recovery checks of the core reset net, which synthesis leaves unbuffered; hold +0.04 ns | 010 (make timing_sky130, commit 8eff830) |

Cell counts, each with its source:

| count | value | definition and source |
|---|---|---|
| `synth_cells` | 29,054 | every standard cell of the synthesized netlist `build/diopside/synth.v` (29,062 instances less the 8 SRAMs); sign-off's size check, recorded in runs/signoff.csv |
| `logic_cells` | 27,338 | the same netlist with its 1,679 buffers and 37 tie cells aside; sign-off's size check, the figure held against "about 32,000 cells" |
| own synthesis report | 27,338 logic, 1,649 buffers, 37 ties, 8 SRAMs | `reports/synth_cells.txt`, counted on the hierarchical netlist before flattening, so its buffers differ by 30 |
| `placed_cells` | 42,854 | instances of the final database without fill, decap or tap cells (scan flip-flops, clock tree, repair and hold buffers, ties and antenna diodes included); sign-off's layout check |

The synthesized netlist is the same file in every run since a8e711b, so the
first three rows hold for runs 008 to 019.

Estimates against extraction at the slow corner (runs 009, 012 and 014):

| figure | target | run 007 (before) | runs 014, 017 and 019 |
|---|---|---|---|
| extracted setup WNS before the routed ECO | -0.15 ns or better | -1.193 ns | -0.097 ns (TNS -0.17 ns) |
| nets the routed ECO touched | fewer than 100 | 408 | 35 in the first round, none in the second |
| worst 200 endpoints: global-route slack within 0.15 ns of extracted | all 200 | 66 (run 009) | 67; median gap -0.171 ns, largest -0.378 ns (global route pessimistic) |

The last figure was missed in three attempts (runs 009, 012): fitted layer
resistance and capacitance, timing-driven placement, and a global-route
capacitance scaled to centre the estimate. The second attempt is kept,
because it repairs a little too much rather than too little. The spread that
remains comes from single nets whose neighbours differ from the layer
average, which a global route cannot see.

## Open and not covered

Open:

- Global-route slack of the worst 200 endpoints is within 0.15 ns of the
  extracted slack for 67 of them, not all (three attempts, runs 009 and 012).
- The sky130 reference has no layout, so it has no SIGNOFF PASS of its own
  and only the checks that need no layout ran on it. Its own timing
  estimate leaves out wires, the clock tree and the reset buffering, and its
  SRAM has only a typical view.
- In the third estimate attempt, `make correlate` and the ECO's own report
  read the same SPEF differently on one ECC path into
  `apb_regs.corrected_count[5]` (+4.849 against +0.089 ns). The cause was not
  found (runs/012). The two agreed exactly on the kept flow.

Not covered, as sign-off's notes say: the kit's density rules (the block
carries no metal fill), the SRAMs' insides (the kit's black boxes), glitch
power (activity from a simulation without delays), equivalence with
`scan_en` or `test_mode` at 1 and of the `scan_out` ports, and two
memory-port check outputs (`mem_wcheck[1]`, `mem_wcheck[3]`) that the rtl
check compared on 20,000 random cycles without a proof. One control mutant
survives (96, the `fma_kind` register without reset), which is equivalent
and is kept in the draw.

Not checked by sign-off, and covered only by the project's own checks or not
at all: `scan_en` and `test_mode` are held by case analysis in both modes,
so their buffer trees are never timed. The scan shift check bounds their
depth (it traces at most 32 buffers, and failed on a 110-deep `scan_en`
string in run 013), but sign-off does not compute the time for `scan_en` to
settle before capture (5.1 ns at slow to the last of its 13 buffer levels in
an own session, doc/integration.rst). The Liberty models leave out the clock driver, the derates
and the clock uncertainty, so their arcs read 0.14 to 0.56 ns below flat
timing (run 011). No shift-mode timing model is written.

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
| views/ | the pin order of the south, north and west edges, generated from the final layout and held to it by sign-off |

## Hand-off

`make views` leaves in `build/diopside/views/` the netlist (`diopside.v`, with
supplies `diopside_power.v`), the SDC of each mode (`diopside_func.sdc`,
`diopside_shift.sdc`), the abstract LEF (`diopside.lef`), Liberty timing
models at the slow, typical and fast corners (each written in a session of
its own), SPEF at each corner and the pin order along each edge
(`pins_south.csv` for the memory controller, `pins_north.csv` for the link
block, `pins_west.csv` for the sequencer, APB and test). The pin order files
are committed in `views/`, and sign-off's rebuilt check fails if a new layout
moves a pin. `make gds` leaves `build/diopside/final.gds` and `final.odb`.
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
| views/ | committed hand-off views (pin order) |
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
| `make synth_sky130`, `make timing_sky130` | the sky130 reference synthesis, and its own timing estimate at the slow corner without wires |
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff` on each and the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (in a run of its own) |
| `make correlate` | placement and global-route estimates against extraction on a routed database (`CORRELATE_ODB`) |

`build/` holds every result and is not committed. A clean checkout needs
about 1.5 hours for `make -j3 signoff SIGNOFF_FLAGS=--release` on this machine (run 019).
