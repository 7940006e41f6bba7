029 Why two builds of one commit differ: mirroring and pin access
==================================================================

Repeat runs of the release 1.1 flow (a71d24b, in a worktree) from run 028's
saved databases, with ``tests/repeat_stage.py``, and runs of the mirroring
step alone on one saved legal placement. 2026-12-21, 17:33 to 18:00.

Mirroring
---------

A legal placement just before ``optimize_mirroring`` was saved from run
028's ``pdn.odb`` by ``flow/place.tcl`` cut at that line
(``premirror.odb``). The kit flow's step was then run on it alone, one
session a run, and the orientations it left were hashed:

===========================================  =====  ==================  ========
runs                                         count  orientations (MD5)  mirrored
===========================================  =====  ==================  ========
4 threads, address randomization on           5      348e51058e52        12,575
4 threads, under ``setarch -R``               5      348e51058e52        12,575
1 thread, randomization on / off              2 / 2  348e51058e52        12,575
4 threads, 0 to 30,000 Tcl objects made       7      348e51058e52        12,575
before ``read_db``
===========================================  =====  ==================  ========

On a freshly read database the step repeats. Inside a stage it does not:
the clock-tree stage, which ends with the same step, gave two databases in
four runs from run 028's one ``place.odb`` (6f88bbbd... in the reference and
the other-path run, 687431ca... under ``setarch -R`` and in an empty
environment), and the two logs differ only in the step's count (13,442
against 13,441 mirrored, HPWL 2,589,317.3 against 2,589,314.8 um). Three more
runs of that stage at one thread all gave 6f88bbbd.... Run 026 saw the same at
the end of placement (12,576 against 12,575, one flip-flop,
``g_lane[1].cond_stack.entries[4]_reg``).

What the step depends on, from its source (OpenROAD's
``src/dpl/src/OptMirror.cpp``): it keeps the nets' boxes in a hash table
keyed by the nets' addresses, copies the table into a list in the table's
order, and sorts the list by half-perimeter with an unstable sort. It then
takes candidate cells net by net in that order and mirrors each one whose
nets come out no longer (a tie mirrors). Nets of equal length therefore
come in the hash table's order, which follows how the nets lie in memory
relative to each other, and a cell that two such nets share can go either
way. A fresh ``read_db`` lays the nets out the same way each time, whatever
the address space's base, which is why the step alone repeats. Inside a
stage the nets created by repair while worker threads allocate memory lie
differently from run to run; at one thread they did not. That last step is
read from the evidence, not proven.

Fix: ``flow/mirror.tcl`` takes the same greedy steps in an order that the
database gives: nets sorted by half-perimeter with Tcl's stable sort, so
nets of equal length keep their database order, candidates in net and pin
order, integer pin centres, and a mirror kept only when the cell's nets get
strictly shorter. Placement and the clock-tree stage call it in place of
``optimize_mirroring``. On ``premirror.odb`` it gave one outcome in six runs
(4 threads with randomization on three times and off once, 1 thread, and an
empty environment): 11,242 of 39,759 candidates mirrored, in 26 s.

Cost, with both outcomes measured the same way (sum of pin-centre boxes over
all signal nets of ``premirror.odb``): 2,397,471.1 um before mirroring,
2,372,102.7 um after the kit's step, 2,372,133.9 um after ``flow/mirror.tcl``:
31 um (0.001%) more, for 1,333 fewer cells flipped. The wire and slack
figures of the layout built with it are in run 030.

Pin access
----------

The global-route stage from run 028's ``cts.odb`` gave two databases in
three runs (f9ae3087... in the reference and the empty-environment run,
963cf71d... under ``setarch -R``), 16 bytes apart in size. Their logs, DEF,
routing guides and preferred access points are the same. The bytes differ
in one access point of ``sg13g2_antennanp``: its list of the cell pins that
prefer it held 487 entries in one database and 483 in the other, the same
pins in another order, some listed two or three times. OpenDB's
``dbITerm::setAccessPoint`` appends the pin to that list each time pin
access settles it, and pin access runs on several threads and looks again at
the diodes that antenna repair adds, so the list follows the threads.

Fix: ``flow/pin_access.tcl`` clears every pin's preferred access points and
destroys every access point, in database order, before the global-route,
detailed-route and ECO stages write their databases; the router computes
them again. Applied to the two databases above, it gave one MD5
(7a9bdd06...) for both, with 9,175 access points dropped.

What was not found different
----------------------------

Synthesis, floorplan, scan and the grid gave the bytes of run 028 in the
release 1.2 build (run 030). A detailed-route repeat of run 028's
``grt.odb`` was started beside these runs; its result is in run 030.
