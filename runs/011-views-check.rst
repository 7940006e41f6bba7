011 Hand-off views of run 008, read back against the layout
===========================================================

``make views`` ran on a copy of run 008's build (``final.odb`` of commit
388ecf8, byte for byte the signed-off layout), with the flow of commit caafbee
and the new ``flow/views.tcl``. It now writes, from the final database, the
Liberty model at the slow, typical and fast corners, the netlist with and
without supplies, the SDC of each mode (``diopside_func.sdc`` and
``diopside_shift.sdc``), the abstract LEF, SPEF at each corner and the pin
order of each edge. The GDS comes from ``make gds`` as before.

Two faults of the earlier views were found and fixed. The SDC was written
after the timing model had zeroed the input transitions and output loads, so
run 008's ``views/diopside.sdc`` carried ``set_load 0`` on every output. Each
mode's SDC is now written in a session of its own, before anything is changed.
The timing model was meant to start at the pins with no transition, but a
driving cell overrides ``set_input_transition``, so the SDC's
``sg13g2_buf_2`` stayed on every input, ``clk`` included. That driver adds
about 0.32 ns to the clock latency at the slow corner (it drives 97 fF on the
``clk`` net) and was folded into every arc. The model's session now reads the
SDC without its driving cells.

Abstract
--------

``flow/reports/view_compare.tcl`` reads ``diopside.lef`` back with the LEF
reader into the session of ``final.odb`` and compares them. Size, every pin
shape with its layer and direction, and the supply pins all agree:

::

    size 3417.120 x 854.280 um, die 3417.120 x 854.280 um
    pins signal Metal3: 205 shapes
    pins signal Metal2: 278 shapes
    pins ground TopMetal1: 135 shapes
    pins power TopMetal1: 132 shapes
    obstruction Metal2 0.000 0.000 3386.880 854.280 um, over 278 pin shapes
    obstruction TopMetal1 0.000 0.000 3386.880 854.280 um, over 267 pin shapes

With ``-bloat_occupied_layers`` the abstract blocks Metal1 to TopMetal1 over
the whole block except a 30.24 um strip at the east edge, and each
obstruction covers the pins of its layer. Whether the top level can reach a
pin inside an obstruction of its own layer depends on its router, and has to
be tried there. TopMetal2 is left free for routing over the block. A pin moved
by 0.2 um in a scratch copy of the LEF stopped the script with ``1 differences
between diopside.lef and final.odb``.

Timing model against flat timing
--------------------------------

The same script times the flat block with its SPEF and the func SDC at one
corner, takes the worst input and the worst output of each interface by setup
slack, and reads the model's arc for the same port and data edge. For an
input, the flat figure is the constraint that the flat required times give at
the port against the clock edge at ``clk``. For an output, it is the late
arrival at the port. Clock-to-output is read from the model's table at the
SDC's 20 fF. Slow corner, setup and clock-to-output (ns):

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Arc
     - Liberty
     - Flat
     - Difference
   * - Memory (south), in
     - ``mem_rdata[41]`` rise
     - setup
     - -1.084
     - -0.897
     - -0.187
   * - Memory (south), out
     - ``mem_wdata[41]`` rise
     - clock to output
     - 3.344
     - 3.873
     - -0.529
   * - Torus (north), in
     - ``tor_tx_ready`` fall
     - setup
     - 0.562
     - 0.754
     - -0.192
   * - Torus (north), out
     - ``tor_tx_data[4]`` rise
     - clock to output
     - 4.011
     - 4.574
     - -0.563
   * - Sequencer (west), in
     - ``seq_cw[46]`` rise
     - setup
     - -1.120
     - -0.980
     - -0.140
   * - Sequencer (west), out
     - ``seq_flags[0]`` rise
     - clock to output
     - 3.953
     - 4.513
     - -0.559
   * - APB (west), in
     - ``apb_pwrite`` rise
     - setup
     - -0.021
     - 0.146
     - -0.167
   * - APB (west), out
     - ``apb_prdata[30]`` rise
     - clock to output
     - 1.161
     - 1.388
     - -0.228
   * - Scan (west), in
     - ``scan_in[0]`` fall
     - setup
     - -1.314
     - -1.159
     - -0.155
   * - Scan (west), out
     - ``scan_out[7]`` rise
     - clock to output
     - 3.875
     - 4.431
     - -0.556

Hold at the fast corner, on the same inputs (ns):

.. list-table::
   :header-rows: 1

   * - Port
     - Liberty
     - Flat
     - Difference
   * - ``mem_rdata[41]``
     - 0.551
     - 0.751
     - -0.199
   * - ``tor_tx_ready``
     - 0.735
     - 0.946
     - -0.211
   * - ``seq_cw[46]``
     - 0.565
     - 0.778
     - -0.214
   * - ``apb_pwdata[0]``
     - 0.050
     - 0.145
     - -0.095
   * - ``scan_in[0]``
     - 0.618
     - 0.807
     - -0.188

Every arc is smaller than the flat figure, for reasons the user of the model
has to know:

* The model sees ``clk`` and ``pclk`` with no driver. The flat SDC drives them
  with ``sg13g2_buf_2``, which makes the clock about 0.32 ns later at the slow
  corner. This is most of the clock-to-output difference and lowers the flat
  setup constraint. The top level adds its own clock driver instead.
* ``write_timing_model`` sets the ±5% derates aside, while flat timing applies
  them to the clock latency (2.8 ns at a register) and the data path.
* Clock uncertainty (0.21 ns setup, 0.05 ns hold) is in the flat checks and
  not in the arcs. The top level applies its own.
* Inputs start with no transition in the model and from ``sg13g2_buf_2`` in
  flat timing, and outputs see only the pin and its wire in the model.
* The model holds only the late clock-to-output, so a hold check at the top
  level uses the late value. The flat early arrival is 0.10 to 0.16 ns above
  it at the slow corner (3.504 ns against 3.344 ns on ``mem_wdata[41]``).
* The input constraints are scalars, whatever the slew at the pin.

The typical corner gives the same picture, with setup 0.18 to 0.22 ns and
clock-to-output 0.14 to 0.34 ns below flat. All figures are in
``reports/view_compare_<corner>.rpt`` of the build.

Pin order and committed views
-----------------------------

``flow/pin_order.py`` writes ``pins_south.csv`` (146 pins, memory port),
``pins_north.csv`` (132, torus link) and ``pins_west.csv`` (205, sequencer,
APB, scan, clocks and resets). No pin is on the east edge, so no file is
written for it. The first line of each file names its generator and says not
to edit it. It has no comma, so a ``csv-table`` with ``:header-rows: 2``
shows it as a first header row. Run 008's files are committed in ``views/``
and held to the build by a ``[[rebuilt]]`` entry in ``signoff/diopside.toml``.
A second build gave the same Liberty, LEF, SDC and pin files byte for byte.
The pins are placed with the floorplan and the files came out the same from
a later global-routed database (commit 8eff830), so a new route leaves them
unchanged. The abstract LEF was committed with them at first and then left
out, because its obstructions follow the routed layers and a new route could
move them. The Liberty models (321 kB each) are not committed either, because
every layout change moves them and they are rebuilt in two minutes.

``signoff run signoff/diopside.toml --only rebuilt -D layout=build/views008/final
-D views=build/views008/views`` passed 4 of 4 items (with the LEF entry then in place). With one coordinate of
``mem_rdata[0]`` changed in ``views/pins_south.csv`` it failed on that file
(``differs from build/views008/views/pins_south.csv``), and the file was put
back.

Not checked
-----------

The shift mode has an SDC but no timing model. The models were not loaded in
a top-level run, so neither the obstructions over the pins nor the clock
driver at the top level were tried. The netlists were compared with run 008's
only as files (identical), not for equivalence.
