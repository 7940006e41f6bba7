032 Release 1.2: a second build from a clean checkout
=====================================================

A fresh clone of bd42365 under /var/cache/b12, ``build/`` a new empty folder
under /var/cache, ``make views`` in the session's environment under
``setarch -R`` (address randomization off), side by side with run 033 and
the repeat runs, 2026-12-21 from 20:12 to 21:15.

Its ``views/layout_checksum.txt`` equals the committed file line for line,
header and all twelve checksums, from ``synth.v`` to ``final.gds``; its
three pin-order files and ``views/spares.csv`` equal the committed ones.
Synthesis, floorplan, scan, grid, placement, clock tree, global route and
detailed route were also compared while the build went on, each with the
checksum that the view names. So build A2 of run 030 (session environment,
randomization on, ``/work/main/build``), this build and run 033 (empty
environment, randomization on, another clone and build folder) gave one
layout.
