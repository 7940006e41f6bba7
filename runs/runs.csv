run,date,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,core_utilization,notes
001-cts-sram-offset,2026-12-20,uncommitted,cts,-0.032,-0.080,0.038,,,55.7% of 2.66 mm2,"placement parasitics; spread 0.526 ns over 5633 clk sinks; SRAM clocks 2.857-2.915 ns; 454 hold buffers"
002-grt-clock-groups,2026-12-20,uncommitted,route,-0.122,-1.333,0.039,0,0,56.2% of 2.66 mm2,"run 001 tree; global-route parasitics; spread 0.749 ns at global route; detailed route 10.5 min with 0 markers; 2 antenna nets left after one round"
003-routed-capacitance,2026-12-20,uncommitted,grt,-0.067,-0.553,0.040,0,,55.8% of 2.66 mm2,"Metal4 clock estimate and fitted layer capacitance; spread 0.461 ns after 12 trim buffers; 25 hold buffers at global route"
003-eco-trial,2026-12-20,uncommitted,final,-0.097,-0.380,0.050,0,0,56.2% of 2.66 mm2,"ECO on the run 002 route with extracted parasitics: -0.969 ns before; 159 nets rerouted; 10 antenna nets left, so the ECO got antenna rounds"
004-routed-eco,2026-12-20,uncommitted,final,-0.428,-0.899,0.022,0,0,55.9% of 2.66 mm2,"build/diopside; one ECO round from -1.221 ns extracted; 25-cell rebuffer chain on the worst path; spread 0.478 ns at global route"
004-eco-second-round,2026-12-20,uncommitted,final,0.009,0.000,0.040,0,0,55.9% of 2.66 mm2,"frozen netlist; second ECO round from -0.054 ns; sign-off read -0.0537 ns on the first round; SRAM B_DOUT capacitance and scan_out buffers open"
004-eco-chain-removal,2026-12-20,uncommitted,final,-0.076,-0.281,0.022,0,0,55.9% of 2.66 mm2,"scratch copy of the run 004 route with the chain removal and no plain buffering; not streamed or signed off"
005-full-signoff,2026-12-20,0c7a9af,final,-0.428,-0.899,0.020,0,see README,55.9% of 2.66 mm2,"full signoff run of the run 004 layout: slack and electrical fail, all else that ran passes; LVS pass; power 125 mW; IR 0.15%"
006-eco-second-script,2026-12-20,0c7a9af,final,-0.076,-0.281,,0,,,"make final with the current eco.tcl from the run 004 route; own extracted timing; clock spread 0.512 ns"
006-drc-only,2026-12-21,0c7a9af,final,,,,,0,,"signoff --only drc on the run 006 layout: main deck and all six extra-rule parts clean in 5015 s"
007-capture-placement,2026-12-21,85a6e77,final,-0.044,-0.059,0.027,0,0,55.7% of 2.66 mm2,"capture registers at the SRAM pins, scan_out buffers, two ECO rounds; grt -0.168; extracted before ECO -1.193; first ECO script: one slew net left at 2.71 ns"
007-eco-margins,2026-12-21,uncommitted,final,0.027,0.000,0.024,0,0,55.8% of 2.66 mm2,"ECO rounds again from the same route with slew/cap margins of 20% and 0.05 ns setup margin (committed in 388ecf8 with the clone step); own timing; one OpenSTA fanout miss counting 3 antenna diodes"
007-full-signoff,2026-12-21,85a6e77,final,0.027,0.000,0.023,0,0,55.8% of 2.66 mm2,"full signoff run of the run 007 layout: all checks pass, slack and electrical fail only on stale pending rows; record open"
008-make-signoff,2026-12-21,388ecf8,final,0.027,0.000,0.023,0,0,55.8% of 2.66 mm2,"make signoff: layout byte for byte that of run 007; SIGNOFF PASS diopside with --record; sky130 checks without layout and own checks pass"
009-estimate-correlation,2026-12-21,8eff830,route,-1.192,,,,,,"run 008 route.odb against its extracted SPEF; worst 200 endpoints within 0.15 ns at global route: 66 with run 008's estimates, 122 with flow/rc.tcl"
010-sky130-reference,2026-12-21,8eff830,synth,-11.368,-4777.7,0.039,,,,"sky130 synthesis estimate at 85 MHz, slow corner without wires; all 443 failing endpoints are recovery checks on the unbuffered core reset net; data paths +4.173 ns"
011-views-check,2026-12-21,8eff830,final,,,,,,,"make views on the run 008 layout; Liberty arcs against flat timing per interface; pin order committed and held by [[rebuilt]]"
012-clean-untimed,2026-12-21,8eff830,grt,-0.326,-0.360,0.041,0,,56.6% of 2.66 mm2,"clean-checkout make signoff stopped at detailed route for the next run; fitted estimates and repair margins; placement not timing-driven; worst path a result register pulled away from its cone"
012-timing-driven,2026-12-21,uncommitted,grt,0.037,0.000,0.053,0,,56.1% of 2.66 mm2,"build/exp2: the same flow with timing-driven global placement; grt before repair -0.221 ns against -0.630"
013-clean-scan-chain-depth,2026-12-21,d8767c4,final,0.272,0.000,0.044,0,,56.1% of 2.66 mm2,"clean-checkout make signoff; layout equal to build/exp2; extracted +0.272 ns before the ECO, 19 nets touched; scan shift check failed: scan_en 110 buffers deep after timing-driven placement; no sign-off verdict"
012-grt-capacitance-scaled,2026-12-21,uncommitted,eco1,0.089,0.000,0.015,0,,56.1%,"build/exp3 from the timing-driven cts.odb: global-route layer capacitance x 0.88; grt +0.024; 35 nets touched by the ECO; worst 200 within 0.15 ns at grt: 122 (median gap -0.017 ns)"
014-clean-signoff,2026-12-21,ed0614d,eco1,-0.097,-0.170,0.010,0,,56.2% of 2.66 mm2,"fresh clone, empty build; timing-driven placement with the test nets held; grt +0.047; extracted before the ECO -0.097 ns; 35 nets touched in the first round; second round stopped on RSZ-0074"
015-eco-no-wire-limit,2026-12-21,4de9cf4,eco1,-0.097,-0.170,0.010,0,,,"run 014's build continued with the wire limit out of the ECO; the second round stopped on the same RSZ-0074"
016-eco-second-repair,2026-12-21,dd82621,final,0.192,0.000,0.041,0,,,"run 014's build continued; second electrical repair only after a setup change; both rounds finished but one 0.61 ns slew on an SRAM data pin stayed; stopped before sign-off"
017-eco-sizing,2026-12-21,7e4e56a,final,0.192,0.000,0.031,0,,56.1% of 2.66 mm2,"run 014's build continued: ECO sizes up drivers of extracted slew misses; first round 35 nets, second nothing to change; own checks pass; record run of 8 sign-off checks passes (runs/signoff.csv); placed cells 42,854; 125.5 mW"
018-release-signoff,2026-12-21,ee1722a,final,0.192,0.000,0.031,0,0,56.1% of 2.66 mm2,"make -j3 signoff SIGNOFF_FLAGS=--release on run 017's build: SIGNOFF PASS diopside (31 passed; n/a frozen, levels, faults); own checks pass; DRC without the kit's extra rules (release over 10,000 cells); IR 0.157%; 125.5 mW"
019-release-clean-checkout,2026-12-21,ee1722a,final,0.192,0.000,0.031,0,0,56.1% of 2.66 mm2,"fresh clone of the release commit, empty build, one uninterrupted make -j3 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS diopside (31 passed); own checks pass; layout byte for byte that of run 017; 1 h 26 min; peak process 4.4 GB"
020-drc-extra-rules,2026-12-21,ee1722a,final,,,,,0,,"signoff run --only drc of the release layout (run 017/018 build): all 862 KLayout rules with the kit's extra ones, 0 markers, 5,163 s; density not run"
021-sky130-estimate,2026-12-21,uncommitted,synth,3.513,0.000,0.039,,,,"make timing_sky130 with the OpenROAD buffering session: 1,794 buffers in 1,370 nets; data paths +3.513 ns, reset recovery +7.912 ns, removal +0.266 ns; before buffering -11.368 ns on the core reset net (run 010's figure)"
022-scan-enable-shift,2026-12-21,uncommitted,final,,,-1.342,,,,"signoff --only timing,crossings on the release 1.0 layout with scan_en timed in shift: three attempts; kept the first (register-to-register clock-to-clock bounds), whose shift hold missed by 1.342 ns at slow on pclk launches into clk registers; mended by a delay line in the layout"
023-release-1.0-rebuilt,2026-12-21,ee1722a,final,0.192,0.000,0.031,0,,56.1% of 2.66 mm2,"fresh clone of ee1722a, empty build, make views timing (61 min): final.odb MD5 equal to release 1.0's; clock pin figures written to tests/cases/clock_pins_1.0.txt; port_slack.tcl gives the 1.0 port table exactly"
024-first-1.1-layout,2026-12-21,uncommitted,final,0.192,0.000,0.018,0,,56.7% of 2.66 mm2,"release 1.1 flow from an empty build: 64 spare clusters; sign-off stopped before drc ended, every check that had run passed, shift hold included; clock_pins failed on pclk (+0.113 ns from the pin against a 0.086 ns buffer)"
025-release-1.1-layout,2026-12-21,0a29822,final,0.212,0.000,0.019,0,0,56.7% of 2.66 mm2,"run 024's build continued from the clock tree with the pclk root moved to its pin; --record of 8 checks; signoff --release in the build: SIGNOFF PASS diopside (31 passed; n/a frozen, levels, faults); every own check passes; clock pins 0.021/0.022 pF; spares 1,088, worst register 142.2 um; current density 0.258; IR 0.125%; 123.2 mW"
026-clean-checkout-drift,2026-12-21,8de59b7,route,,,,,,,"fresh clone of 8de59b7, make -j3 signoff --release: placement mirrored one flip-flop the other way (optimize_mirroring, two outcomes seen twice each); 110 cells, 4 spares, differed after the clock tree, so views/spares.csv could not match; stopped in detailed route; CI of 8de59b7 passed"
027-firm-spares-build,2026-12-21,a71d24b,final,0.228,0.000,0.024,0,,,"run 025's build from placement with the spares FIRM after legalisation: flow to views; views/spares.csv equals the committed list; not signed off"
028-release-1.1-clean-checkout,2026-12-21,a71d24b,final,0.246,0.000,0.021,0,0,56.7% of 2.66 mm2,"fresh clone of the release commit, empty build, one uninterrupted make -j3 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS diopside (31 passed); every own check passes; 1 h 29 min; ECO touched 103 nets; IR 0.123%; 123.2 mW; current density 0.258; tagged v1.1; CI passed"
029-repeatable-stages,2026-12-21,a71d24b,grt,,,,,,,"repeat runs of the release 1.1 stages from run 028's databases and of optimize_mirroring alone on a saved placement: mirroring alone repeats (14 runs), the clock-tree stage gave two databases in four runs (mirroring count 13,442 or 13,441), the global-route stage two in three (an access point's user list); flow/mirror.tcl gives one outcome (6 runs) at +31 um HPWL, dropping the access points gives one database"
030-release-1.2-layout,2026-12-21,8c71a6d,final,0.254,0.000,0.012,0,,56.7% of 2.66 mm2,"release 1.2 flow from an empty build: build A failed tests/clock_pins.tcl (capture gates early after branch sizing, clk tree max +0.086 ns at typ); build A2 from the clock tree with sizing kept off the clock gates' feed; ECO 5 nets; repeat runs 5 of 5 for every stage to global route"
031-release-1.2-checks,2026-12-21,8c71a6d,final,0.254,0.000,0.029,0,,56.7% of 2.66 mm2,"sign-off's checks on build A2 without the release bars: --record of 8 checks (runs/signoff.csv), clocks, electrical, ir, rebuilt, crossings pass; clock slew 74 ps, skew 0.302 ns, IR 0.127%, 123.4 mW; own skew, clock pins, scan shift, spare distance pass; release 1.0's power by group on its layout; DRC with the kit's extra rules 0 markers in 6,932 s; make correlate 59 of 200"
032-release-1.2-second-build,2026-12-21,bd42365,final,,,,,,,"fresh clone of the release commit, empty build, make views under setarch -R: views/layout_checksum.txt equal to the committed one, header and twelve checksums; pin order and spare list equal"
033-release-1.2-clean-checkout,2026-12-21,bd42365,final,0.254,0.000,0.029,0,0,56.7% of 2.66 mm2,"fresh clone of the release commit, empty build, empty environment, one uninterrupted make -j3 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS diopside (31 passed, rebuilt 5 of 5); every own check passes; 1 h 29 min; clock slew 74 ps; IR 0.127%; 123.4 mW; tagged v1.2; CI passed"
034-metal-only-patch,2026-12-21,12b37d2,final,0.253,0.000,0.029,0,,56.7% of 2.66 mm2,"release 1.3 patch on release 1.2 built from bd42365: 3 spare flip-flops and 11 spare gates of spare_014 and spare_062, 38 nets routed in Metal1 to Metal3 with every other net held; first route 6 markers at spare inverters under Metal2 wires and a chain net, then 0 markers; frozen 12 of 12 (3 added, 3 removed, 0 moved, 38 rerouted), equiv and rtl pass; every check but drc passes without the release bars (--record); own checks pass; netlist compare with the new sky130 netlist passes with scan_out left out"
035-release-1.3-clean-checkout,2026-12-22,0de50f5,final,0.253,0.000,0.029,0,0,56.7% of 2.66 mm2,"fresh clone with history, empty build, empty environment, one uninterrupted make -j3 signoff SIGNOFF_FLAGS=--release: release 1.2 built from bd42365 equal to its checksum view, patched layout equal to run 034's; SIGNOFF PASS diopside (32 passed, frozen 12 of 12 with 0 changes, rebuilt 6 of 6); every own check passes; 1 h 13 min; tagged v1.3; CI passed"
036-eco-level,2026-12-22,1041df7,final,0.253,0.000,0.029,0,0,56.7% of 2.66 mm2,"frozen design back in the checkout and the ECO as a patch applied to a copy: both checksum views, both spare lists and the pins equal the committed ones; make -j2 signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS diopside (31 passed) and diopside_eco1 (32 passed, frozen 12 of 12, goals 11 of 11: 3 added, 3 removed, 0 resized, 0 moved, 38 rerouted); own checks pass but the ECO netlist compare, run with the frozen bench (fixed by SOURCE_ROOT, then passed); 59.7 min; CI 16 min 43 s"
037-eco-stage-repeats,2026-12-22,d752d5d,final,,,,,,,"tests/repeat_stage.py adapted to the release 1.3 ECO stages (--base for the frozen final.odb and final.def, make with IHP=, ECO= and --old-file): eco_synth, eco_patch, eco_final, eco_gds, eco_parasitics and eco_views 5 of 5 runs each (plain, setarch -R, other path, empty environment, plain) with one MD5 an output equal to build/diopside_eco1, eco_final one run at a time at 3.8 to 4.1 min; base views 2 of 2; a one-byte change in a reference eco_changed_nets.txt fails the check"
038-release-1.3.1-shallow-clone,2026-12-22,ad53a11,final,0.253,0.000,0.029,0,0,56.7% of 2.66 mm2,"git clone --depth 1 of the release commit, empty build, empty environment, one uninterrupted make -j3 signoff SIGNOFF_FLAGS=--release: release 1.2 built from the checkout equal to views/layout_checksum.txt, the ECO equal to views/layout_checksum_1.3.txt; SIGNOFF PASS diopside (31 passed) and diopside_eco1 (32 passed, frozen 12 of 12, goals 11 of 11); sky130 checks without a layout pass; every own check of both levels passes; 1 h 26 min; tagged v1.3.1; CI passed in 13 min 38 s"
039-160mhz-timing,2026-12-22,d7cf17b,grt,0.048,0.000,0.042,0,,57.1% of 2.66 mm2,"release 1.2's final layout timed with flow/diopside_160.sdc at 6.25 ns: -0.636 ns, TNS -70.51 ns, 289 endpoints in six classes (sign-off's slack check -0.636 ns, 297 endpoints); the figures are of the trial: place, cts and grt again from release 1.2's pdn.odb with the new SDC alone, +0.048 ns at global route, no overflow, 44,825 cells; not routed"
040-bench-core-periods,2026-12-22,d7cf17b,bench,,,,,,,"the ECO's bench with the phase of pclk set for each clear race: design and bench pass at 141 of 141 core periods from 5.00 to 12.00 ns (the old races missed a cycle at 16, 6.25 ns among them); function checks of the copy pass (coverage 99.878% lines, 99.783% branches, mutants 30 of 30 and 19 of 20); synth.v and both checksum views unchanged"
041-release-1.3.2-shallow-clone,2026-12-22,030bdb9,final,0.253,0.000,0.029,0,0,56.7% of 2.66 mm2,"git clone --depth 1 --branch v1.3.2, empty build, empty environment, one uninterrupted make -j3 signoff SIGNOFF_FLAGS=--release: release 1.2 built from the checkout equal to views/layout_checksum.txt, the ECO equal to views/layout_checksum_1.3.txt, the copy's synth.v MD5 unchanged; SIGNOFF PASS diopside (31 passed) and diopside_eco1 (32 passed, frozen 12 of 12, goals 11 of 11); sky130 checks without a layout pass; every own check of both levels passes; 1 h 29 min; CI (make -j3 ci) passed in 10 min 25 s, 17 min 28 s one step at a time on 5656ca9"
042-main-moves,2026-12-22,8ac5a8f,place,-0.017,-0.017,,,,51.8% of 2.66 mm2,"release 1.3's change folded in, locked bench and cases taken, level diopside_f160; first synthesis at 6.25 ns 27,347 logic cells; release 1.3's RTL placed at 6.25 ns without regions: 1 failing endpoint (memory port ECC to the counters); make ci 3 min 42 s"
043-rtl-regions-clock,2026-12-22,c939292,grt,0.140,0.000,0.041,0,,53.4% of 2.66 mm2 at the start,"RTL changes of the 160 MHz plan (FMA stages, ECC syndrome ahead of the input register, per-lane kind and valid, condition per candidate), each proved equal to release 1.3; register regions as placement seeds; capture registers after their SRAM; make compare passes 1,003,678 cycles and the ten runs on RTL and synth.v; global route +0.140 ns, no overflow, clk spread 0.502 ns"
044-first-full-pass,2026-12-22,c61be81,final,0.064,0.000,0.011,0,0,53.4% of 2.66 mm2 at the start,"first full pass at 6.25 ns: detailed route 0 markers; first sign-off passed slack but the own skew check failed at 0.629 ns (SRAM clocks 2.389-2.505 ns after routing); routed ECO trims 11 buffers before the SRAM clock buffers, spread 0.470 ns; signoff --release: 30 passed, record failed until recorded (--record run wrote the level's rows); setup +0.064 ns, hold +0.011 ns fast, 152.2 mW, IR 0.157%, DRC main deck 0, LVS pass; own checks pass; final netlist equal to release 1.3's RTL on 1,003,675 cycles; 140 MHz constraints +0.662 ns setup"
045-release-2.0-shallow-clone,2026-12-22,c0a919f,final,0.064,0.000,0.011,0,0,53.4% of 2.66 mm2 at the start,"git clone --depth 1 of c0a919f, empty build, empty environment, make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6 in one pass, 52 min 31 s: SIGNOFF PASS diopside_f160 (31 passed, rebuilt 5 of 5: layout byte for byte run 044's); sky130 checks without a layout pass; every own check passes, the final netlist's compare with release 1.3's RTL among them; tagged v2.0; CI passed in 6 min 11 s beside it"
046-stage-repeats,2026-12-22,331bd3e,eco1,,,,,,,"tests/repeat_stage.py on the stages with new steps from run 044's build: place and cts 4 of 4 (plain, setarch -R, other path, empty environment), grt and eco1 2 of 2 (plain, empty environment), each output with the build's MD5"
047-apb-reset-timing,2026-12-23,15a985a,rtl,,,,,,,"locked bench apb and resets runs with trace at 6.25, 7.14 and 11.76 ns, all pass, clk registers 4 to 5 wait states; probe runs/047-apb-probe.sv: 2 waits for the first transfer after presetn, ID write without pslverr, clk registers back to back at most 6 waits (11.76 ns), tor_rx_ready at edge 3 and READY at edge 258 after rst_n, pslverr up to 3.04 pclk periods after rst_n; MODE load timings not measured"
