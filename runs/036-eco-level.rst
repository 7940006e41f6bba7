036 The ECO as a level of its own
=================================

Release 1.3 had changed the checkout's RTL, model, bench and specification in
place and built its start, release 1.2, from the history. Commit 1041df7 puts
release 1.2's design back into the checkout, keeps release 1.3's text changes
as ``eco/diopside_eco1.patch``, applies it to a copy in
``build/diopside_eco1/source`` and runs the patch scripts, now in ``eco/``,
on ``build/diopside/final.odb`` of the same build. The new level
``diopside_eco1`` signs off the patched layout. This run checks that the new
arrangement gives the same masks and passes at both IHP levels.

The build folder started from a copy of run 035's release 1.2 build, whose
stage results the new Makefile took as up to date by their content hashes.
Only the views stage of ``build/diopside`` ran again (its generator scripts
had changed), followed by the copy, its two syntheses and every ECO stage
(7.5 minutes). Every result has the committed checksum::

    build/diopside/views/layout_checksum.txt          equal to views/layout_checksum.txt
    build/diopside_eco1/views/layout_checksum_1.3.txt equal to views/layout_checksum_1.3.txt
    e1e3f077cbd4e8ff98a9c92ebcb41727  build/diopside_eco1/synth.v
    98f54d73e0e14867416848e3d9f1af8b  build/diopside_eco1/final.gds

``views/spares.csv`` (1,088 spares), ``views/spares_1.3.csv`` (1,074) and the
three pin lists equal the built ones.

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=4`` on that build,
59.7 minutes wall, beside the repeat runs of run 037 and a CI run::

    SIGNOFF PASS diopside: 31 passed; not applicable: frozen, levels, faults
    PASS  frozen       12 of 12 items passed, 296 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS diopside_eco1: 32 passed; not applicable: levels, faults

The frozen check's figures equal release 1.3's, and the goals hold them to the
plan of the change: 3 cells added, 3 removed, 0 resized, 0 moved, 38 nets
rerouted. ``diopside`` gives release 1.2's figures (setup +0.254 ns, hold
+0.029 ns, 123.37 mW, 2,790,916 um) and ``diopside_eco1`` release 1.3's
(setup +0.253 ns, hold +0.029 ns, 123.38 mW, 2,792,014 um), each against its
own rows of runs/signoff.csv. The sky130 reference of the frozen RTL passed
lock, design, size, bench, coverage, mutants and goals, and its early check.

Every own check of ``diopside`` passed. Of ``diopside_eco1``'s, skew (5,626
``clk`` sinks, 0.459 ns slow, 0.196 ns fast), clock pins, scan shift, the
spare figures (62 complete clusters of 64, 75 registers beyond 150 um),
strict antenna (0 markers) and current density (0.258) passed, and the
netlist compare failed::

    apb       random1    24 s  BENCH FAIL apb_prdata COMPARE PASS 132827 cycles
    netlist_compare: FAIL (see /work/main/build/tests/eco1/netlist_compare/logs)

The two netlists agreed in every cycle, but ``tests/netlist_compare.sh`` ran
them with the checkout's bench and cases, which are release 1.2's and expect
ID 0x44500001. The script now takes ``SOURCE_ROOT``, whose ``tb/`` and
``tests/cases/`` it runs, and ``make signoff`` gives it the patched copy for
the ECO. Run again by hand, it passed on all 40 runs (the apb run now
138,519 cycles), and four-state on the copy, which make had not reached,
passed too.

CI
--

``.ci/run`` in a fresh clone of 1041df7 with HOME unset passed in 16 minutes
43 seconds, the ECO's lock, design, bench and mutants (172 s) and its early
check on the copy's netlist among its steps.
