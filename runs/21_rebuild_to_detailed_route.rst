Rebuild to detailed routing
===========================

The RTL of d6d8c45 was built from synthesis to detailed routing on a new
machine with the flow of ba03af0: ``make groute NUM_THREADS=8``, then
``make route NUM_THREADS=10 DROUTE_END_ITER=1`` (two router passes). It is
the first layout of the RTL changes since the freeze (the port register of
``axi_phase`` and the loader's bit count) and of the flow changes of
``16_west_pins.rst`` and ``17_padding_and_layers.rst``. Synthesis,
placement and resize repeated the earlier run of the same inputs exactly.

.. image:: images/route_d6d8c45.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - area (um2, macros included)
   * - synthesis to resize
     - 37 min
     - -54.7 (ideal clocks)
     - +31.5 / not run
     - 49,171
   * - clock tree with repair
     - 21 min
     - -53.7
     - -120.4 / -216.7
     - 50,728
   * - global route with repair and antennas
     - 100 min
     - -300.6
     - +11.9 / +9.1
     - 51,129
   * - detailed route, two passes
     - 49 min
     -
     -
     -

Timing after the tree is the flow's view, with SS and FF in one session and
``scan_en`` free. Global routing had no overflow (29.4% of all resources,
M2 47.9%, M3 40.4%, M7 9.6%, 2.59 m of wire, no antenna violation).

Setup after global routing
--------------------------

Setup repair at global route reached +10.0 ps, and the hold repair that
followed left -300.6 ps. The worst path runs from clk_core into clk_cfg and
carries the 11 hold buffers of the clock-tree stage, which repaired hold
without the exception for clk_cfg's two-corner latency that global route
takes. In a session of SS alone with placement parasitics the same database
reads -84.7 ps::

   u_sequencer.core_ack_reg/QN      SDFHx1    1698.1
   hold34768/Y                      BUFx2     1733.8
   ...                              (11 hold buffers, 10 gates)
   u_axi_regs.core_tw_word[29]_reg/D          2365.3 arrival

The clock-tree stage now takes the exception too
(``20_clock_divider_and_leads.rst``); this database was routed without it.

Detailed routing
----------------

The router's counts per pass, against the frozen RTL's run of
``12_detailed_route_passes.rst`` (flow of d87581c, before the padding and
the new layer adjustments):

.. list-table::
   :header-rows: 1

   * - pass
     - d87581c
     - ba03af0
   * - 0 (first)
     - 93,475
     - 81,224
   * - 1
     - 44,724
     - 35,122
   * - markers in the report after pass 1
     - 34,736
     - 28,874

The report's markers by type: end-of-line keep-out 10,000, shorts 6,682,
metal spacing 5,278, end-of-line spacing 3,808, cut spacing 2,261. By layer
M2 8,129, M3 7,817, M4 7,300, M5 2,066. In 20 um squares they are as
gathered as before: 16,864 (58%) lie west of x = 40 um, and the six squares
at x 0 to 40 um, y 140 to 200 um hold 12,608. The padding and the layer
adjustments took 13% off the first pass and 17% off the markers after two
passes, and did not move the crowding.

ECO stage
---------

``make eco NUM_THREADS=10 DROUTE_END_ITER=1`` extracted the routed
database and ran the functional round on its SPEF, with SS and FF in one
session:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - setup TNS at SS (ns)
     - hold WNS at SS / FF (ps)
   * - before the round
     - -410.3
     - -55.9
     - -9.4 / -21.1
   * - after ``repair_design`` (1,939 buffers, 475 cells resized)
     - -330.7
     - -16.8
     -
   * - after ``repair_timing -setup`` (2,789 cells resized, 4 buffers)
     - -190.0
     - -0.9
     -
   * - after ``repair_timing -hold`` (774 hold buffers)
     -
     -
     - +10.0 (both)

The setup left is on the exchange's write registers of bank 0 and 1
(``u_exchange.pin_wdata[1][45]_reg/D`` worst, 83 endpoints), behind
``u_sequencer.port_sel[0]_reg``, whose net the repair could not rebuffer
(RSZ-0075). The stage then stopped in legalization::

   [INFO DPL-0034] Detailed placement failed on the following 24 instances:
   [INFO DPL-0035]  wire45583
   ...
   [ERROR DPL-0036] Detailed placement failed.

All 24 are repair buffers beside the west end of the middle band, where a
20 um window found no free sites. The ECO now legalizes within 60 um, as
the earlier stages do (commit e9461b0, and 9bde762 on top of ba03af0 for
this database), and the stage was started again. It repeated the round's
figures, legalized every cell, and found 2,717 cells added and 33,782 nets
to route again. Its incremental global route of those nets was still
running after about 70 minutes, and we stopped the stage there, to give the
machine to the build of ``22_current_flow_to_clock_tree.rst``.

Not run
-------

The ECO's routing, its test-mode round, ``final`` and sign-off did not run
on this database.
