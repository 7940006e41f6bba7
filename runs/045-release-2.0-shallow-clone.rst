045 Release 2.0 from a shallow clone
====================================

Release 2.0 is commit c0a919f (tag ``v2.0``). The release run was made in
``git clone --depth 1`` of that commit under ``/work/rel``, with an empty
build folder (a link to an empty folder) and an empty environment but for
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and an empty ``HOME``::

   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6

It ran in one pass in 52 minutes 31 seconds and ended with exit 0. CI
(``.ci/run`` with ``CI=true`` and an empty ``HOME``) ran beside it in a fresh
clone of the same commit and passed in 6 minutes 11 seconds.

Results
-------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   SIGNOFF PASS diopside_f160: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL diopside_sky130 (not signed off): 7 passed; not run: ...
   current_density: PASS (worst ratio 0.266, VSS Metal1 cell pins), 9 s
   antenna_strict: PASS (0 markers in 31 rules, 0 accepted on 0 gate(s), 483 s)

* ``diopside_f160``: SIGNOFF PASS with the release bars, 31 checks. The
  rebuilt check found the pins equal to release 1.3's and the spare list and
  the checksum view equal to the committed ones, so the clean build gave run
  044's layout byte for byte; every stage from ``synth.v`` to the GDS has the
  MD5 of run 044's working build.
* ``diopside_sky130``: the checks without a layout pass (lock, design, bench,
  coverage, mutants, size, goals), and the early run on its netlist passes.
  It is synthesized only, so it has no layout checks and no SIGNOFF PASS of
  its own, as in every earlier release.
* Own checks, all passed: skew (0.470 ns at slow, 0.173 ns at fast), clock
  pin views, scan shift, spare distance, strict antenna (0 markers), the
  final netlist against the sky130 reference on the ten runs from four
  starts, the final netlist against release 1.3's RTL on the random stream
  and the ten runs (``scan_out`` left out), the compare's self-test with one
  register a cycle late, four-state, receive depths and current density.
* ``make timing_140`` in the same run gave +0.662 ns setup at slow with
  release 1.3's constraints, as run 044.

The figures equal run 044's: setup +0.064 ns at slow, hold +0.011 ns at
fast, 152.2 mW, IR drop 0.157%, DRC (main deck) and LVS clean.

Not run
-------

The kit's extra DRC rules, which sign-off leaves out in release mode for a
block of this size. The repeat runs of single stages are run 046.
