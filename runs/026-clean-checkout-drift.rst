026 Clean checkout of 8de59b7: the layout drifts from run 025's, stopped
=======================================================================

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` in a fresh
clone of 8de59b7 under /work, with an empty build folder under /var/cache and
an empty environment but for the tool paths, from 15:02. A first start in a
clone under /var/cache was stopped at once, since sign-off's lock check
finds no specification lock beside such a clone and reports it as not
applicable. The CI run of the same commit, ``.ci/run`` in a fresh clone with
an empty HOME, passed (``ci: 4 passed, 0 failed``).

The run's ``place.odb`` differed from run 025's (MD5 ac36d69b... against
345c9d60...). The placement logs agree line for line but for the mirroring
at the end::

    run 024/025   [INFO DPL-0020] Mirrored 12576 instances   HPWL after 2372521.0 u
    run 026       [INFO DPL-0020] Mirrored 12575 instances   HPWL after 2372518.5 u

Every cell of the two databases has the same master and place, and one
flip-flop, ``g_lane[1].cond_stack.entries[4]_reg``, has the other
orientation (MY against R0). Two more placements from the same grid
database, one in the session's environment and one in an empty one, gave
one outcome each, the opposite way round, so the choice does not follow the
environment: ``optimize_mirroring`` settles that flip-flop one way or the
other from run to run. Release 1.0's flow had no such tie and rebuilt byte
for byte (runs 019, 023).

After the clock tree 110 cells differed between the two builds, 4 of them
spares, which later legalisation moves by a few um. Sign-off's rebuilt check
holds ``views/spares.csv`` to the layout, so the clean checkout could not
have matched the list committed from run 025, and the run was stopped in
detailed routing.

Fix (a71d24b): placement sets every spare FIRM once it is legal, so no later
stage moves one, and ``views/spares.csv`` follows from placement alone, which
both outcomes share. The mirroring itself was kept: the layouts of two runs
may still differ in that one flip-flop and what follows from it, and each
is judged on its own by sign-off and the own checks.
