# Diopside-FPU

Diopside is the floating-point datapath of one node of a lattice-QCD array
chip, ported from sky130 to IHP SG13G2 as a second source. It takes one
96-bit horizontal control word per cycle and runs two FP32 lanes with fused
multiply-add pipes, register files of four SRAM copies per lane, a SEC-DED
memory port, a torus send and receive port and an APB register block. The
IHP block is flat and holds eight RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs. The
same RTL is synthesized for sky130hd at 85 MHz as the reference.

Releases 1.0 to 1.3.2 are the 140 MHz part. Main carries its 160 MHz speed
grade, release 2.0 (sign-off level `diopside_f160`): the same function,
latency, outline, pins and SRAM rows, closed at 6.25 ns.

![layout](runs/layout.png)

Release 1.3's layout (run 034), the shipped part. Release 2.0 has no routed
layout yet.

## Status

The shipped part has **release 1.3's masks** at 140 MHz. Its latest release,
1.3.2, is commit 030bdb9 (tag `v1.3.2`), signed off by run 041 from
`git clone --depth 1` with the release bars: SIGNOFF PASS for the frozen
design and the ECO level, every own check passed. doc/releases.rst holds
every release, its figures and how to rebuild it from its commit.

Release 2.0 is **in development and not signed off**. What stands on main:

- Release 1.3's change is folded into the RTL, model, specification and
  generator, and the testbench and cases are locked for the new part. The
  locked bench passes at 6.25 ns and at 7.14 ns.
- `signoff/diopside_f160.toml` includes the locked limits at `clk` 6.25 ns.
  The flow's constraints are the 6.25 ns pair, written from release 1.3's
  pair, which stays with release 1.3's RTL in `reference/release-1.3`.
- The flow keeps release 1.3's die. Its RTL, regions and clock tree have not
  yet been changed for 6.25 ns, and no layout has been routed at that period.

## Targets and figures

The 2.0 column gives what has been measured on main, with the run or commit
that measured it. The last column is release 1.3's signed-off figure at
7.14 ns (run 034, signed off by runs 035, 038 and 041).

| target (specification) | release 2.0 | run | release 1.3 at 140 MHz |
|---|---|---|---|
| core clock 160 MHz (6.25 ns), setup at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | not routed yet | | +0.253 ns at 7.14 ns |
| hold at slow and fast, 50 ps uncertainty | not routed yet | | +0.029 ns fast |
| core-domain skew 0.6 ns or less | not built yet | | 0.459 ns at slow (own check) |
| about 32,000 cells | 27,347 logic cells at the first synthesis at 6.25 ns, 29,041 with buffers and ties | run 042 | 27,347 logic cells |
| outline of release 1.3, die 3417.12 x 854.28 um | die 3417.12 x 854.28 um, 51.8% at the start | run 042 | same die, 51.9% |
| same function as release 1.3, cycle for cycle | locked bench passes at 6.25 and 7.14 ns, coverage and mutants pass | run 042 | |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle at 6.25 ns | run 042 | 0.500 |
| static IR drop 3% or less per rail | not built yet | | 0.127% |
| DRC and LVS clean | not built yet | | 0 markers, LVS pass |

## Building and signing off

With `build/` a link to a folder of your choice, one command builds every
level and signs it off:

    ln -sfn /var/cache/diopside-build build     # any empty folder
    make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

make builds the IHP layout in `build/diopside_f160` and the sky130 reference
synthesis in `build/diopside_sky130`, runs `signoff` on both levels and then
the own checks of the layout. Until 2.0 is closed this run fails, and the
open items are listed below.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog, one module per file; rtl/ihp and rtl/sky130 hold the SRAM and clock-gate wrappers |
| model/ | Python reference model and the seed-table generator |
| tb/ | the self-checking testbench (top `diopside_tb`), locked |
| tests/ | case generator, generated cases (tests/cases, locked) and the own checks |
| flow/ | Yosys and OpenROAD scripts, one per stage, constraints by mode, settings by stage, wire estimates (flow/rc.tcl), and the class tables of timing (flow/classes) |
| reference/release-1.3/ | release 1.3's RTL and 140 MHz constraints, read-only, for the netlist compare and the 140 MHz timing |
| signoff/ | sign-off configurations, the specification's limits and the open items (pending) |
| designs/ | design descriptions of the two levels |
| views/ | committed hand-off views: the pin order |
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
| `make ci` | the test command (`.ci/run` calls it as `make -j3 --output-sync=target ci`; 3 min 42 s on an idle machine, run 042): lock, design, bench, coverage and mutants of `diopside_f160`; the bench again at 7.14 ns; the flow through placement with the floorplan check; early sign-off of both levels; four-state, receive depths, the constraints' drift check and the check of the cases and reference folder |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco1`, `final`, `gds`, `parasitics`, `views`, `timing` | the IHP layout, one stage each, in `build/diopside_f160`; each stage is redone when the content of its inputs changes |
| `make classes_synth`, `classes_place`, `classes_grt`, `classes_final` | timing by class at the core period of the synthesized netlist (no wires), the placed and globally routed databases and the final layout |
| `make synth_sky130`, `make timing_sky130` | the sky130 reference synthesis, and its own timing estimate at the slow corner without wires, after buffering high-fanout nets |
| `make signoff` | every level to GDS and views, `signoff` on each, the own checks of the IHP layout (`signoff-own`) and its current density (`signoff-density`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (in a run of its own) |
| `make sdc` | the flow's constraints at `CORE_PERIOD_NS` from release 1.3's pair |
| `python3 tests/period_sweep.py` | design and bench at every core period from 5.00 to 12.00 ns (`--periods 6.25` for one) |
| `make correlate` | placement and global-route estimates against extraction on a routed database (`CORRELATE_ODB`) |
| `python3 tests/repeat_stage.py STAGE --from build/diopside_f160 --work DIR` | one stage again from the build's saved inputs, once a variant (`--variants plain,aslr_off,path,empty`), failing unless every result has the build's MD5 |

`build/` holds every result and is not committed.

## Open and not covered

Open on release 2.0:

- The RTL changes of the plan (FMA stages, ECC ahead of the input register, per-lane operation kind, condition tested on each candidate) are not made.
- The regions, clock tree and closure at 6.25 ns are not done; no layout is routed at that period, and the checksum view and spare list of the 2.0 layout do not exist yet.
- The cycle compare of the 2.0 netlist with release 1.3's RTL on a random stream of a million cycles is not written.
- The integration notes still give release 1.3's figures; the insertion delay of 2.0 beside 1.3's (R27) and the 2.0 layout timed at 140 MHz are not there.
- The sky130 reference now carries STATUS bit 5 and ID 0x44500003, so it differs there from the sky130 parts already built.

Carried over from the 140 MHz part (doc/releases.rst, Open and not covered):

- Global-route slack is within 0.15 ns of extraction for 59 of the worst 200 endpoints on release 1.2's layout, not all (run 031).
- Repeat runs cannot show that no tie is left, and other thread counts, hosts and tool builds were not tried.
- The sky130 reference has no layout and no SIGNOFF PASS, and its timing estimate leaves out wires and the clock tree.

Not covered by sign-off: the kit's density rules (no metal fill), the SRAMs' insides (black boxes), glitch power, equivalence with `scan_en` or `test_mode` at 1, and the crossing entries for the resets in shift (scheme "other").
