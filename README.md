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

Release 2.0's layout (run 044), with the SRAM rows along the long edges and
the logic in the band between them.

## Status

The shipped part has **release 1.3's masks** at 140 MHz. Its latest release,
1.3.2, is commit 030bdb9 (tag `v1.3.2`), signed off by run 041 from
`git clone --depth 1` with the release bars. doc/releases.rst holds every
release, its figures and how to rebuild it from its commit.

**Release 2.0, the 160 MHz part, is commit c0a919f (tag `v2.0`)**, signed off
by run 045 from `git clone --depth 1` of that commit with the release bars:
SIGNOFF PASS for `diopside_f160` (31 passed, the layout rebuilt byte for byte
equal to its committed checksum view), the sky130 reference's checks without
a layout passed, and every own check passed, in 52 minutes. Its RTL is
frozen. Later commits change only documents and run records. What is still
open stands at the end.

## Targets and figures

Figures of release 2.0 come from run 044 (the layout of commit c61be81's
flow, signed off in the working build), which run 045 rebuilt byte for byte
from the release commit c0a919f and signed off again. The last column is release 1.3's
signed-off figure at 7.14 ns (run 034, signed off again by runs 035, 038 and
041).

| target (specification) | release 2.0 | run | release 1.3 at 140 MHz |
|---|---|---|---|
| core clock 160 MHz (6.25 ns), setup at slow (1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty | setup slack +0.064 ns (func, SRAM read into its capture register); shift +3.207 ns | 044 (sign-off) | +0.253 ns at 7.14 ns |
| hold at slow and fast, 50 ps uncertainty | +0.011 ns fast, +0.051 ns slow, both modes | 044 (sign-off) | +0.029 ns fast |
| core-domain skew 0.6 ns or less, SRAM clock pins included | 0.470 ns at slow and 0.173 ns at fast over 6,271 sinks (tests/check_skew.py); sign-off's port skew 0.237 ns, clock slew 60 ps (limit 150 ps) | 044 | 0.459 ns at slow |
| same latency and function as release 1.3, cycle for cycle | locked bench at 6.25 and 7.14 ns; RTL, synthesized and final netlists equal to release 1.3's RTL on 1,003,678 random cycles and the ten runs (`make compare`); each RTL change proved against its release 1.3 module | 043, 044 | |
| about 32,000 cells | 27,530 logic cells, 29,299 synthesized cells | 043 | 27,347 and 29,063 |
| outline and pins of release 1.3 | die 3417.12 x 854.28 um, 53.4% at the start; pin views byte-identical to release 1.3's | 044 | same die, 51.9% |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified; 0 router markers, 2,906,661 um of wire | 044 (sign-off) | 2,792,014 um |
| static IR drop 3% or less per rail | 0.157% (1.88 mV) at 152.2 mW on the workload at 160 MHz (by group in doc/integration.rst, Release 2.0) | 044 (sign-off) | 0.127% at 123.38 mW |
| grid current density (own check) | worst ratio 0.266 of the LEF's DC limit (VSS, a Metal1 cell pin) | 044 (tests/current_density.py) | 0.258 |
| sustained rate, one complex multiply-add every two cycles | 0.500 complex results per cycle | 044 (bench) | 0.500 |
| slew, capacitance, fanout, port buffers | all met at every corner | 044 (sign-off) | |
| DRC and LVS clean | DRC: 0 markers from the kit's main deck (590 rules); the kit's extra rules not run; LVS passes | 044 (sign-off) | 0 markers, extra rules 0 |
| antenna, stricter than the kit's deck | 0 markers beyond those accepted (tests/antenna_strict.sh) | 044 | |
| spare cells within 150 um of every register (own bound) | passes (tests/spare_distance.py), 1,175 spare cells listed | 044 | |
| 140 MHz budgets (release 1.3's constraints on the 2.0 layout) | setup +0.662 ns slow; hold +0.051 ns slow, +0.011 ns fast (the flow's own timing) | 044 (make timing_140) | |

## Building and signing off

With `build/` a link to a folder of your choice, one command builds every
level and signs it off:

    ln -sfn /var/cache/diopside-build build     # any empty folder
    make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

In a shallow clone of release 2.0 this took 52 minutes (run 045). make builds the IHP layout in `build/diopside_f160` and the sky130 reference
synthesis in `build/diopside_sky130`, runs `signoff` on both levels and then
the own checks of the layout, the cycle compare of the final netlist with
release 1.3's RTL and the 140 MHz timing among them.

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
| `make ci` | the test command (`.ci/run` calls it as `make -j3 --output-sync=target ci`; 6 min 11 s for commit c0a919f in a fresh clone with an empty HOME, beside a release run; 3 min 42 s on an idle machine before the equivalence and FMA compare steps, run 042): lock, design, bench, coverage and mutants of `diopside_f160`; the bench again at 7.14 ns; the flow through placement with the floorplan check; early sign-off of both levels; four-state, receive depths, the constraints' drift check, the check of the cases and reference folder, the formal equivalence of the changed units with release 1.3's, and the FMA compare on 2,000,000 cycles |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco1`, `final`, `gds`, `parasitics`, `views`, `timing` | the IHP layout, one stage each, in `build/diopside_f160`; each stage is redone when the content of its inputs changes |
| `make classes_synth`, `classes_place`, `classes_grt`, `classes_final` | timing by class at the core period of the synthesized netlist (no wires), the placed and globally routed databases and the final layout |
| `make synth_sky130`, `make timing_sky130` | the sky130 reference synthesis, and its own timing estimate at the slow corner without wires, after buffering high-fanout nets |
| `make signoff` | every level to GDS and views, `signoff` on each, the own checks of the IHP layout (`signoff-own`) and its current density (`signoff-density`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars (in a run of its own) |
| `make sdc` | the flow's constraints at `CORE_PERIOD_NS` from release 1.3's pair |
| `python3 tests/period_sweep.py` | design and bench at every core period from 5.00 to 12.00 ns (`--periods 6.25` for one) |
| `make compare`, `compare-stream`, `compare-bench`, `compare-self-test` | the cycle compare with release 1.3's RTL (`reference/release-1.3`): a random stream of a million cycles and the ten runs, on the RTL or a netlist (`COMPARE_DUT`, `COMPARE_STITCHED=1` for the final one), and the check that a netlist with one register a cycle late fails |
| `make timing_140` | the final layout timed with release 1.3's 140 MHz constraints at slow and fast |
| `make correlate` | placement and global-route estimates against extraction on a routed database (`CORRELATE_ODB`) |
| `python3 tests/repeat_stage.py STAGE --from build/diopside_f160 --work DIR` | one stage again from the build's saved inputs, once a variant (`--variants plain,aslr_off,path,empty`), failing unless every result has the build's MD5 |

`build/` holds every result and is not committed.

## Open and not covered

Open on release 2.0:

- R27 is answered in part: doc/integration.rst gives 2.0's `clk` means and each port group's fast hold margin beside release 1.2's, but its insertion ranges only beside release 1.1's, since no range was measured on release 1.2 or 1.3. Most other tables of the integration notes still give 140 MHz figures, each with its release.
- The regions only seed the placement (doc/plan.rst, Placement): the placer moved the send queue's entries to the middle of the band and lane 1's pipe to the east end, since the placer's own region groups diverge in this build.
- Setup margin is thin: +0.064 ns on the SRAM read and +0.082 ns on the memory inputs into the syndrome register, against the plan's aim of about +0.15 ns at global route (+0.140 ns reached).
- Sign-off's equivalence rests on 20,000 random cycles for 5 of 22,527 compare points (`mem_wcheck`), up from 2 in release 1.3.
- The clean build of run 045 reproduced run 044's layout, and the stages with new steps gave one result again from one input (run 046: place and cts 4 of 4, grt and eco1 2 of 2, two variants only for time); the other stages were not repeated beyond run 045.
- The FMA change reached about half of its 1.5 ns estimate, and the SRAM read about 0.12 ns of the 0.3 ns clock offset (doc/plan.rst, Measured gains).
- The sky130 reference now carries STATUS bit 5 and ID 0x44500003, so it differs there from the sky130 parts already built.
- Of the interface specification's APB and reset timings, run 047 measured the wait states, the first transfer after `presetn`, the ID write, the READY and `tor_rx_ready` edges after `rst_n` and the `apb_pslverr` window after it, on the RTL. The MODE timings after a close second write and after `presetn`, a STATUS or count write cut short by `presetn`, and READY's edge in `test_mode` rest on the RTL's handshakes without a run of their own. The bench asserts none of these figures except the single wait state of the `pclk` registers.
- `tests/clock_pins.tcl` runs without a base layout, so it checks that the views agree with the layout but not the 0.03 pF pin load against release 1.0.

Carried over from the 140 MHz part (doc/releases.rst, Open and not covered):

- Repeat runs cannot show that no tie is left, and other thread counts, hosts and tool builds were not tried.
- The sky130 reference has no layout and no SIGNOFF PASS, and its timing estimate leaves out wires and the clock tree.

Not covered by sign-off: the kit's density rules (no metal fill), the kit's extra DRC rules in release runs, the SRAMs' insides (black boxes), glitch power, equivalence with `scan_en` or `test_mode` at 1, and the crossing entries for the resets in shift (scheme "other").
