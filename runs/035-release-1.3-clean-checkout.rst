035 Release 1.3 from a clean checkout
=====================================

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a fresh
clone of 0de50f5 under /work, with its history, ``build/`` a new empty folder
under /var/cache and an empty environment but for PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE and an empty HOME, 2026-12-21 23:57 to 2026-12-22 01:10 in one
uninterrupted run (1 hour 13 minutes wall, peak process 5.06 GB by
``time -v``), beside CI in another fresh clone and a DRC run of the kit's
extra rules. The record of runs/signoff.csv came from run 034, so the release
bars held this run to it. The commit was tagged ``v1.3`` after the run.

Make took release 1.2's files from the history (``git archive bd42365``) and
built its layout from synthesis on. That layout's ``views/layout_checksum.txt``
equalled release 1.2's committed one, and the patched layout's
``views/layout_checksum_1.3.txt`` equalled the committed one of run 034: the
route with every other net held gave the same ``eco_routed.def`` a third time.
Sign-off of the IHP block, with the release bars::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  slack        39 of 39 items passed, 206 s
    PASS  frozen       12 of 12 items passed, 281 s
    PASS  rtl          7 of 7 items passed, 534 s
            note: not a full proof: 2 of 20280 compare points rest on 20000 random cycles (mem_port.mem_wcheck[1], mem_port.mem_wcheck[3])
    PASS  drc          3 of 3 items passed, 860 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 890 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside: 32 passed; not applicable: levels, faults

The frozen check found 0 changes in each of its 12 items: base layers, pins,
pin order, outline, and the layers Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. Its figures: 3 cells added, 3 removed, 0
resized, 0 moved, 38 nets rerouted. The other figures equal run 034's
(setup +0.253 ns, hold +0.029 ns, 123.38 mW, IR 0.127%, 2,792,014 um).

The sky130 reference passed lock, design, size, bench, coverage, mutants and
goals, and its early check. Every own check of ``make signoff`` passed: skew,
clock pins, scan shift, the spare check on release 1.2's database (64
complete clusters, worst register 140.6 um) with the patched layout's figures
(62 complete clusters, 75 registers beyond 150 um), strict antenna (0
markers, 875 s), netlist compare of the patched netlist with the new sky130
netlist (``scan_out`` aside), four-state, receive depths and current density
(0.258).

The kit's extra DRC rules, which the release bars leave out, ran beside this
run on run 034's build, whose GDS has the MD5 that both checksum views give
(``signoff run signoff/diopside.toml --only drc -j 4``): all 862 rules, 0
markers, 4,066 s.

CI (``.ci/run`` in a fresh clone of 0de50f5, HOME unset) passed in 10
minutes 44 seconds, with the flow of a fresh layout of the new RTL through
placement in ``build/fresh``.
