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

The block is **not signed off**. The RTL, testbench and flow are complete at
full size. A full `signoff run` of the first routed layout (run 005) passes
every check except slack and electrical, and the current layout (run 006, the
same route after one round of the current ECO script) misses setup by 76 ps at
8 endpoints. The misses stand in `signoff/pending`. runs/runs.csv has every
run, and runs/NNN-*.rst the decisive ones. Figures come from the run named in
each row. Runs 004 to 006 were made with the flow of commit 0c7a9af; a clean
`make` rebuilds the same stages from the clock tree on, since the stage inputs
have changed since.

| target (specification) | measured | run |
|---|---|---|
| core clock 140 MHz, setup met at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | setup WNS -0.076 ns at 8 of 11,790 endpoints, TNS -0.28 ns (**open**); -0.428 ns in run 005 | 006 (sign-off timing) |
| hold met at slow and fast, 50 ps uncertainty | +0.138 ns slow, +0.022 ns fast, both modes | 006 |
| core-domain skew 0.6 ns or less, SRAM clock pins included | 0.512 ns slow and 0.211 ns fast over 5,625 sinks with the 16 SRAM pins (tests/check_skew.py); sign-off's clock_skew 0.282 ns | 006 |
| about 32,000 cells | 27,401 logic cells (sign-off's count, buffers and ties aside) at RX_DEPTH 24, the depth in 8 to 24 nearest 32,000 | first synthesis |
| 4:1 outline at 52% starting utilization | die 3417.12 x 854.28 um (2.919 mm2), core 3356.64 x 793.80 um with 30.24 um margins, 51.9% at the start, 55.9% routed | 004 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified; 0 router markers, 0 antenna nets | 005, 006 |
| static IR drop 3% or less per rail | 0.15% (fed at the TopMetal1 block pins) at 125 mW on the workload | 006 |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle over the steady loop | bench |
| slew, capacitance, fanout | 19 SRAM `B_DOUT` pins up to 91.9 fF against 64 fF, 2 pins at 2.72 ns slew, 9 `scan_out` ports unbuffered (**open**) | 006 |
| DRC and LVS clean | LVS passes; DRC: the main deck (front end, back end, wells) and 5 of the 6 extra-rule parts give 0 markers; the last part had run for 75 minutes without a result when this table was written (**open**) | 005 |
| sky130 reference at 85 MHz, no unmapped cells, same outputs as IHP | 31,810 logic cells, nothing unmapped; sign-off's bench, size, goals and early checks pass; both netlists give identical outputs in every cycle of all ten runs from three random starts and all ones | tests/netlist_compare.sh |

Closed in run 005: the function group (bench, coverage 99.9% of lines and
99.8% of branches, mutants 30 of 30 and 19 of 20, gatesim), equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
clocks, sdc, constrained, exceptions, corners, parasitics and lvs. Run 006
repeated the timing and layout checks and equiv on the current layout. The
own checks pass: scan shift through all nine chains of the routed database,
four-state reset simulation, receive buffer at depths 8, 16 and 24, the
IHP/sky130 netlist comparison and the clock spread.

Open: setup at the slow corner (a second ECO round is not yet part of the
flow), the SRAM read-data capacitance (the capture registers must be placed
beside their SRAM pins), the two slew pins, the `scan_out` port buffers, the
verdict of the slowest DRC extra-rule part, and runs/signoff.csv for the
record check. `make signoff` has not yet run end to
end in one invocation; its parts ran one by one as listed above.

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
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs `signoff` and the own checks |

`build/` holds every result and is not committed.
