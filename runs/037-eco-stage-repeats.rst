037 Repeat runs of the ECO stages
=================================

``tests/repeat_stage.py`` now also runs the ECO stages of release 1.3
(``eco_synth``, ``eco_patch``, ``eco_final``, ``eco_gds``, ``eco_parasitics``,
``eco_views``). Each run's folder holds ``diopside`` with the frozen layout's
``final.odb`` and ``final.def``, and ``diopside_eco1`` with the outputs and
stamps of the earlier ECO stages. Make gets ``IHP=`` and ``ECO=`` set to the
two folders and ``--old-file`` for the two frozen files, so it needs no base
stage's stamp or database. The runs used the flow of 1041df7 with this change
to the script, 2026-12-22 from 02:04 to 02:44, in a work folder under
/var/cache.

Inputs
------

The inputs were ``build/diopside`` (release 1.2) and ``build/diopside_eco1``.
The ECO build finished at 01:56. Its ``views/layout_checksum_1.3.txt`` and
``views/spares.csv`` equal the committed ``views/layout_checksum_1.3.txt`` and
``views/spares_1.3.csv``. Each ECO stage was run five times::

    python3 tests/repeat_stage.py STAGE --from build/diopside_eco1 --base build/diopside \
        --work WORK/STAGE --variants plain,aslr_off,path,empty,plain --jobs 2

``eco_final`` ran with ``--jobs 1``. Its route runs on 8 threads, and two runs
at once would have taken 16 on a machine that was running a sign-off at the
same time.

The variants differ as follows. ``plain`` runs make as it is. ``aslr_off``
runs it under ``setarch -R``, and ``path`` puts both folders under
``another/build/folder``. ``empty`` runs make with ``env -i`` and only PATH,
PDK_ROOT, FLOW_HOME and an empty HOME. Every variant kept ECO_SOURCE at its
default ``build/diopside_eco1/source``. Every run's synthesis stamp therefore
equals the build's (9a03bdcb7a8f...). Each run's call of ``eco/apply_patch.py``
on that copy reported ``(0 files written, 0 removed)``. A listing of the copy
and of both build folders, with dates and sizes, was the same before and
after the runs. The stage's own stamp in every run equals the build's.

Results
-------

Every run of every stage rebuilt only its own stage, and every output had one
MD5 in all runs, equal to the build's:

==================  ====  =======  =============  =============  ============
Stage               Runs  Outputs  MD5s each      Minutes a run  Wall minutes
==================  ====  =======  =============  =============  ============
``eco_synth``       5     1        1              0.7            2.1
``eco_patch``       5     3        1              0.1            0.4
``eco_final``       5     4        1              3.8 to 4.1     19.9
``eco_gds``         5     2        1              0.3            0.9
``eco_parasitics``  5     3        1              0.3 to 0.4     1.2
``eco_views``       5     16       1              1.4 to 1.6     4.9
``views`` (base)    2     16       1              1.8 to 1.9     1.9
==================  ====  =======  =============  =============  ============

========================================  ================================
Output in ``build/diopside_eco1``         MD5 in the build and every run
========================================  ================================
``synth.v``                               e1e3f077cbd4e8ff98a9c92ebcb41727
``eco_patch.odb``                         a3331c305294629b5e642923ca26ccda
``eco_patch.def``                         acc1f2579aeb5903c56ed866fbb3d7ed
``eco_changed_nets.txt``                  dda509fc732d990d4d241e75f3d806fe
``eco_hold.def``                          65b770c965b5b26d467c7358df19e35b
``eco_routed.def``                        8a5d97666e074da908e007c263cf37ae
``eco_spliced.def``                       131eecff952fcf347f48476dbdc3ca1c
``final.odb``                             f3c79b3ab91c4b12cd8fc7a1663ef805
``final.def``                             4413cc4992d3cccea3ffb3df1c059ece
``final.gds``                             98f54d73e0e14867416848e3d9f1af8b
``parasitics/slow.spef`` (no ``*DATE``)   3aa986549e4d1a6ef32987c30a5ce5b0
``parasitics/typ.spef`` (no ``*DATE``)    79bf00e081405e679120e6e63115e3d2
``parasitics/fast.spef`` (no ``*DATE``)   23e06b3f6d284c59f3ed35a1b192470e
``views/layout_checksum_1.3.txt``         3748ae8684d8e687a4015296e273ebe5
``views/spares.csv``                      ab85bf6a7ff6d52af5f32181208cb240
========================================  ================================

The routed ECO, from its log and the tool's output::

    Stage eco_route: 0 router markers, 0 antenna violations on the changed nets
      same run 4 empty      3.9 min eco_routed.def 8a5d97666e074da908e007c263cf37ae
      same run 5 plain      3.9 min final.odb f3c79b3ab91c4b12cd8fc7a1663ef805
    repeat_stage eco_final: PASS, 5 runs agree on every output

The base stage ``views`` was run from ``build/diopside`` with the variants
``plain,empty`` and ``--jobs 2``. Both runs gave the build's 16 views, and
their ``layout_checksum.txt`` (34b41db957cc67cc44f36483f765046e) equals the
committed ``views/layout_checksum.txt``::

    repeat_stage views: PASS, 2 runs agree on every output

A failing input
---------------

``eco_patch``'s inputs (``synth.v``, ``stamps/synth.sha``) and its three
outputs were copied from ``build/diopside_eco1`` into a folder of their own.
The first line of that copy's ``eco_changed_nets.txt`` was then changed from
``_00073_`` to ``_00074_``, one byte, and its MD5 became
e25143a4b04a832f0dffc358983ddcaf. With ``--from`` that folder,
``--base build/diopside`` and the variants ``plain,plain``, both runs wrote
the true file and the check failed on it::

      same run 1 plain      0.1 min eco_patch.def acc1f2579aeb5903c56ed866fbb3d7ed
      DIFF run 1 plain      0.1 min eco_changed_nets.txt dda509fc732d990d4d241e75f3d806fe
    repeat_stage eco_patch: FAIL, 2 runs or outputs differ or failed

A second call with one ``plain`` run exited with status 1. The script was not
changed for this.

Not run
-------

``eco_final`` ran one run at a time and not with ``--jobs 2``. No run came
near 30 minutes. The failing input changed the reference and not one run's
output, so a difference between two runs was not provoked. ``eco_timing`` and
``eco_synth_sky130`` are not stages of the tool and were not repeated. Of the
base stages only ``views`` was run with the adapted script.
