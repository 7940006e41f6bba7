046 Repeat runs of the stages with new steps
============================================

The stages that gained steps for release 2.0 were run again from the saved
inputs of ``build/diopside_f160`` (run 044's build, equal to the release
run's) with ``tests/repeat_stage.py``: placement (register regions, lane
controls), clock tree (capture clock buffers), global route (capture groups
aligned to their SRAM) and the first routed ECO round (SRAM clock trims).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Variants
     - Result
   * - place
     - plain, setarch -R, another path, empty environment
     - 4 of 4 give ``place.odb`` b13e5ae3..., the build's
   * - cts
     - plain, setarch -R, another path, empty environment
     - 4 of 4 give ``cts.odb`` d0416cd2..., the build's
   * - grt
     - plain, empty environment
     - 2 of 2 give ``grt.odb`` 7a7e72cf..., the build's
   * - eco1
     - plain, empty environment
     - 2 of 2 give ``eco1.odb`` bf7afc19..., the build's

With the clean build of run 045, which gave every stage's result again, each
of these stages has now given one result in three to five runs. The global
route and ECO stages ran two variants only, for time, and the other stages
were not repeated beyond run 045.
