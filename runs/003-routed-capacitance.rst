003 Extracted capacitance against the global router's estimate
===============================================================

The routed database of run 002 (0 router markers) was extracted with the
platform's rules and scaled as sign-off scales them (capacitance x1.12 at the
slow corner). Setup then read -0.969 ns at 99 endpoints, against -0.122 ns on
global-route parasitics. The worst path holds two weak gates on long nets:

::

    _39886_/Y (sg13g2_nor3_1)   0.102 pF  slew 1.977  delay 1.687
    _41898_/Y (sg13g2_nand2_1)  0.264 pF  slew 2.450  delay 1.975   (1 mm, one load)

On global-route parasitics the second net read 0.103 pF, so repair had no
reason to buffer it. We sampled every tenth signal net of the routed design
and compared extracted wire capacitance (nominal rules) with the router's
estimate. Short nets read far below the estimate and long nets above it:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Nets
     - Extracted over estimated
   * - below 5 fF
     - 2,222
     - 0.44
   * - 5 to 20 fF
     - 1,265
     - 0.68
   * - 20 to 50 fF
     - 371
     - 0.87
   * - above 50 fF
     - 203
     - 1.14

A least-squares fit of the extracted capacitance to each net's routed length
per layer gave 0.103, 0.158, 0.127 and 0.163 fF/um on Metal2 to Metal5, where
the platform's estimate uses 0.169, 0.183, 0.166 and 0.086 fF/um. Metal5, which
carries the long east-west nets, is estimated at half its extracted value. The
global-route and ECO stages now set these fitted values, scaled by 1.12 for the
slow corner (``ROUTED_CAPACITANCE``), with the platform's resistances.

.. list-table::
   :header-rows: 1

   * - Global route, slow corner
     - Platform capacitance (run 002, Metal4 tree)
     - Fitted capacitance
   * - Setup WNS before / after repair (ns)
     - -0.597 / -0.095
     - -0.198 / -0.067
   * - Hold buffers added at global route
     - 453 (run 001 tree)
     - 25
   * - Clock spread before / after trims (ns)
     - 0.557 / 0.495
     - 0.567 / 0.461
   * - Trim buffers
     - 34
     - 12
   * - Overflow
     - 0
     - 0

A first attempt scaled every layer by 1.25, which read -1.338 ns and 408 ns of
TNS at global route, mostly from short nets, and was stopped during repair.

The ECO stage first failed in three ways on the routed database of run 002.
Repair stopped with RSZ-0074 on a net whose global route was stale after the
post-route antenna round (GRT-0121), also after the design was routed globally
again in the session. With no global route in the session, a cell swap
crashed in the router's database callback (``GRouteDbCbk::instItermsDirty``).
The stage now routes globally once to build the router's state, estimates
edited nets from placement, and reads the extracted parasitics over every
other net.
