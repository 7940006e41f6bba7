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

The IHP block is **signed off**: `make signoff` at commit 388ecf8 (run 008)
gave SIGNOFF PASS for `signoff/diopside.toml`, with every check run in both
modes and at the slow, typical and fast corners, DRC with the kit's extra
rules included, and the project's own checks of that target passed. The
sky130 reference is synthesized only. Its sign-off runs the checks that need
no layout (lock, design, bench, coverage, mutants, size, goals and the early
check), and all of them pass. A full run of it stops on the missing routed
database, so that level has no SIGNOFF PASS of its own.

That `make signoff` ran in the working build. Synthesis to detailed routing
were current there (their inputs' content unchanged since run 007), so the
run rebuilt the two ECO rounds and everything after them. CI rebuilds
through placement from a clean checkout, and no single clean-checkout run of
`make signoff` has been made yet.

The figures below come from run 008 (`make signoff` at commit 388ecf8),
whose layout is byte for byte that of run 007, unless a row names another
run. runs/runs.csv has every run, and runs/NNN-*.rst the decisive ones.

| target (specification) | measured | run |
|---|---|---|
| core clock 140 MHz, setup met at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | setup slack +0.027 ns (func), +1.190 ns (shift) | 008 (sign-off) |
| hold met at slow and fast, 50 ps uncertainty | +0.023 ns fast, +0.146 ns slow, both modes | 008 (sign-off) |
| core-domain skew 0.6 ns or less, SRAM clock pins included | 0.479 ns at slow and 0.203 ns at fast over 5,625 sinks with the 16 SRAM pins (tests/check_skew.py); sign-off's clock_skew 0.310 ns, clock slew 65 ps | 008 |
| about 32,000 cells | 27,338 logic cells (sign-off's count, buffers and ties aside) at RX_DEPTH 24, the depth in 8 to 24 nearest 32,000; 42,449 placed instances, fill cells aside | 008 |
| 4:1 outline at 52% starting utilization | die 3417.12 x 854.28 um (2.919 mm2), core 3356.64 x 793.80 um with 30.24 um margins, 51.9% at the start, 55.8% routed | 008 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified; 0 router markers, 0 antenna nets, 2.99 m of wire | 008 |
| static IR drop 3% or less per rail | 0.16% (fed at the TopMetal1 block pins) at 125 mW on the workload | 008 |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle over the steady loop | 008 (bench) |
| slew, capacitance, fanout, port buffers | all met at every corner (antenna diodes are not counted as fanout) | 008 |
| DRC and LVS clean | DRC: the kit's main deck and all six extra-rule parts give 0 markers (density rules not run: the block has no metal fill); LVS passes with the SRAMs as the kit's black boxes | 008 |
| sky130 reference at 85 MHz, no unmapped cells, same outputs as IHP | 31,753 logic cells (sign-off's count), nothing unmapped; sign-off's bench, coverage, mutants, size, goals and early checks pass; both netlists give identical outputs in every cycle of all ten runs from three random starts and all ones | 008 (tests/netlist_compare.sh) |

`signoff/pending` is empty. runs/signoff.csv holds the figures of run 008,
and later full runs are held to them by the record check.

Not covered, as sign-off's notes of run 008 say: the kit's density rules
(the block carries no metal fill), the SRAMs' insides (the kit's black
boxes), glitch power, equivalence with `scan_en` or `test_mode` at 1, and
two memory-port check outputs that the rtl check compared on 20,000 random
cycles without a proof. One control mutant survives (96, the `fma_kind`
register without reset), which is equivalent and is kept in the draw. The
own strict antenna probe (`signoff help closing`) was run by hand on the
GDS of runs 006 and 007 with 0 markers, and is not part of `make signoff`.

RTL freeze: the RTL of commit a8e711b is frozen. The outline is die
3417.12 x 854.28 um (2,919,177 um2), core 3356.64 x 793.80 um
(2,664,501 um2).

## Documents

| file | contents |
|---|---|
| doc/plan.rst | the plan: function, pipeline contract, units, floorplan, clocking, grid, budgets |
| doc/interface.rst | ports, control word, cycle of every port action, arithmetic, ECC, flags, registers, resets |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| doc/verification.rst | the testbench, its runs, the own checks and what is not covered |
| runs/ | run table (runs.csv) and a record of each run that decided something |

## Hand-off

`make gds views` leaves in `build/diopside/`: the routed database
`final.odb`, `final.gds`, and under `views/` the netlist (`diopside.v`, with
supplies `diopside_power.v`), the SDC as used, an abstract LEF, Liberty timing
views at the slow, typical and fast corners (each written in a session of its
own), SPEF at each corner, and the pin order along each edge
(`pin_order_south.csv` for the memory controller, `pin_order_north.csv` for
the link block, `pin_order_west.csv` for the sequencer, APB and test). The
sky130 reference netlist is `build/diopside_sky130/synth.v`, compared with the
IHP netlist by `tests/netlist_compare.sh`. None of these are committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/ihp and rtl/sky130 hold the SRAM and clock-gate wrappers |
| model/ | Python reference model and the seed-table generator |
| tb/ | the self-checking testbench (top `diopside_tb`) |
| tests/ | case generator, generated cases (tests/cases) and the own checks |
| flow/ | Yosys and OpenROAD scripts, one per stage, constraints by mode, settings by stage |
| signoff/ | sign-off configurations, the specification's limits and the open items (pending) |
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
| `make synth_sky130` | the sky130 reference synthesis |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs `signoff` and the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |

`build/` holds every result and is not committed.
