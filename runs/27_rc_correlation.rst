Wire parasitics of the estimates against extraction
===================================================

The build directory was lost with its machine again, so the design was
built once more from the committed files into an empty ``build/`` (commit
c5d1af8, ``make final DROUTE_END_ITER=1 NUM_THREADS=8``, 18:20 to
22:37, and the final stage by hand from 22:51 to 22:53). Every stage gave the figures of ``26_clean_rebuild_with_eco.rst``.
While it ran, we compared the parasitics that repair works from with the
extraction of the routed database, to find where the route stage and the
ECO lose about 60 ps of setup.

The build repeats
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - this build
   * - global route
     - 0 overflow; setup -4.3 ps, hold +15.8 ps at SS, +6.8 ps at FF
   * - detailed route, two passes
     - 80,903 and 33,321 violations in the router's count; 28,027 markers
   * - ECO functional round
     - before -63.8 ps; 24,105 markers; after -64.4 ps, hold +10.1 ps at SS
       and -7.4 ps at FF
   * - ECO test round
     - hold -71.6 ps at SS and -57.3 ps at FF before; 197 cells added, 572
       nets routed again, 24,076 markers; hold +8.6 ps at SS and +9.4 ps at FF after

Each figure is the one of run 26, so the final database is taken to be that
run's, and its sign-off there stands. The ECO stage's shell was ended by
mistake (``make: *** [Makefile:167: build/stamps/eco] Terminated``) while
its test round ran, when a process of the trial below was stopped by its
number. The test round's OpenROAD session ran on to its end and wrote
``6_eco.odb`` and its SPEF; the final stage was then run by hand with the
Makefile's commands (``flow/finish.tcl`` and ``scripts/stream_gds.py``), so
this build has no stamps for the ECO and final stages.

On the final database we ran the project's own checks with the Makefile's
commands and ``signoff run --only size,slack,electrical -j 4``:

.. code-block:: text

   check_floorplan: pass (46.35% at the floorplan, 8 chains of 2333 to 2334 flops)
   scan_shift: PASS, 8 chains
   reset_xcheck: PASS, 17 checks
   clock_report: 7 MISSES (clk_core 479.4 to 621.7 ps and skew 142.3 ps at SS,
                 clock transition 127.7 ps at wire35379/A; as in run 26)
   check_final: utilization 53.2% MISS, SLVT share 9.9% pass
   rev B: 0 (SS) and 2 (FF) endpoints under 5 ps of hold, 562 (SS) and
          38 (FF) nets over 120 ps
   PASS  size         2 of 2 items passed
   OPEN  slack        68 of 69 items passed
     fail setup/func/SS: -0.068683 ns, u_pilot_extract.sym_phase[0]_reg/QN to
          u_pilot_extract.u_equalizer.grid_wdata[0][226]_reg/D; 360 of 39652
          endpoints miss, by 5.166 ns in all
   OPEN  electrical   10 of 19 items passed
     fail slew/func/SS: 247 pins over; worst _202589_/B 0.2512 ns (at most 0.16)
   figures: setup_slack_ns=-0.068683 hold_slack_ns=0.008709

Each of these is run 26's figure. The layout checks (routing, drc, lvs) and the rest of
sign-off were not run again.

What was compared
-----------------

``flow/rc_correlation.tcl`` writes the wire capacitance of every one of the
188,704 signal nets and the setup slack of the worst endpoints at SS, from
the SPEF of the routed database or from an estimate. ``scripts/rc_compare.py``
compares two such tables. We took three views of the same netlist:

- SPEF of the two-pass route (``6_route.spef``, the ECO's input),
- a new global route of the global-routed database with the stage's layer
  adjustments (a global route of the routed database laid no routes at all:
  EST-0026 on every pin),
- placement estimates of the routed database.

All three used the platform's wire figures.

.. code-block:: text

   view                      worst setup at SS   total wire capacitance
   new global route          -49.0 ps            414.1 pF
   placement estimate        -64.0 ps            362.7 pF
   SPEF of the routes        -63.8 ps            447.5 pF

   extracted / global-route estimate, by the estimate's size (median)
     under 1 fF   107,866 nets   0.59
     1 to 3 fF     33,288 nets   0.96
     3 to 10 fF    40,064 nets   1.16   (p90 1.38)
     10 to 30 fF    7,482 nets   1.19   (p90 1.47)
   extracted / placement estimate, same buckets: 0.97, 1.13, 1.27, 1.29

Short nets are estimated high, since the global route's cells are coarse
against a net of a few microns, but the nets that carry the setup paths
come out 16 to 29% heavier after extraction than either estimate. The
global route laid 2,614,401 um of wire and the detailed routes 2,228,865
um, so the wires did not grow: their capacitance per micron did.

The global route of the stage itself gave -4.3 ps after repair, and a new
global route of the same database gave -49.0 ps with other worst paths
(``u_exchange.pin_wdata`` against ``u_exchange.steer_reg`` after
extraction). Repair closes the paths of one set of global routes, and
another set of routes of the same placement already takes back most of
what it won.

Fit to the extraction
---------------------

``scripts/rc_fit.py`` (under ``openroad -python``) reads each net's routed
length on each layer and its vias from the database, its wire capacitance
from the SPEF view and the sum of its resistors from the SPEF, and fits
capacitance and resistance per micron of each layer and resistance per via
by least squares.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (um)
     - C fitted / platform (fF/um)
     - R fitted / platform (ohm/um)
   * - M2
     - 368,548
     - 0.204 / 0.185
     - 29.7 / 46.2
   * - M3
     - 576,977
     - 0.166 / 0.154
     - 31.3 / 36.3
   * - M4
     - 551,723
     - 0.228 / 0.189
     - 18.0 / 20.3
   * - M5
     - 275,251
     - 0.196 / 0.172
     - 19.0 / 19.3
   * - M6
     - 386,027
     - 0.224 / 0.176
     - 11.9 / 11.9
   * - M7
     - 70,339
     - 0.185 / 0.147
     - 12.5 / 12.5

The resistance fit reproduces the SPEF's total to 0.04% (median ratio
1.000 on nets over 50 ohm), and the via figures (17.4 to 17.8 ohm on V1 to
V3, 12.2 on V4 and V5, 8.6 on V6) are within 5% of the platform's. The
capacitance fit leaves a median ratio of 1.048 on nets over 3 fF. The
platform's capacitance is 8 to 27% low on every layer, most on M4, M6 and
M7, which carry the long nets between the east block and the bank rows.

For placement estimates the fit is taken per micron of Steiner length,
read from the placement view (its wire capacitance over the platform's
0.1733 fF/um): on the 35,368 nets over 20 um, the routes are 8.4% longer
than the Steiner trees, and the extraction gives 0.2256 fF and 30.5 ohm
per micron of Steiner length, against the platform's 0.1733 fF and 32.3
ohm.

The fix
-------

``flow/route_settings.tcl`` now holds the fitted figures, and the clock
tree, global route and ECO stages (and the clock report's estimate) load
them after the platform's (``use_fitted_rc`` in ``flow/clock_tree.tcl``).
Placement and resize keep the platform's figures, so their databases do not
change. The ECO also estimates placement parasitics before it reads the
routed SPEF, so that the nets that its repair creates or splits are timed
with the fitted figures instead of no wire (EST-0027 in run 26; a probe
there with the same order reached the same repair in its own view).
``make rc-fit`` repeats the fit on a routed database.

A first trial used the length-weighted mean of the layers with the vias'
resistance spread over the wire (0.2022 fF/um and 39.7 ohm/um) for
placement estimates. The tree stage's slew repair then inserted 5,833
buffers in 1,591 nets against 3,286 in 355, and the trial was stopped
during its timing repair; the vias sit mostly at the pins, so their
resistance does not grow with a net's length.

With the fitted figures the tree and global-route stages ran on this
build's resized database (6 threads, so not an exact repeat of the 8-thread
build), against the same stages of this build with the platform's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - platform's figures (this build)
     - fitted figures (trial)
   * - tree stage: slew violations found, buffers inserted
     - 361; 3,286 in 355 nets
     - 2,786; 6,540 in 1,859 nets
   * - tree stage: setup before timing repair
     - -281.4 ps, 1,481 endpoints
     - -447.1 ps, 3,372 endpoints
   * - tree stage: after repair, SS (stage's view)
     - setup +8.7 ps, hold +11.0 ps; 923 hold buffers
     - setup -39.9 ps (TNS -1.8 ns), hold +10.5 ps; 860 hold buffers
   * - global route: overflow, wire length
     - 0, 2,614,401 um
     - 0, 2,619,719 um
   * - global route: after repair, SS (stage's view)
     - setup -4.3 ps, hold +15.8 ps; 1,679 slew buffers, 382 hold buffers
     - setup -8.5 ps, hold +10.1 ps; 1,164 slew buffers, 228 hold buffers
   * - cell area after global route
     - 51,145 um2 (with macros)
     - 51,462 um2
   * - both global-routed databases in one view: fitted figures, new
       global route (``flow/rc_correlation.tcl``)
     - setup -113.9 ps, TNS -18.9 ns, 878 endpoints
     - setup -64.9 ps, TNS -0.65 ns, 58 endpoints

The stages' own figures are not comparable across the two columns, since
each judges with its own wire figures. The last row times both databases
alike: with the fitted figures the global-routed database loses 49 ps less
and 29 times less total negative slack, for 0.6% more cell area and no
overflow. In both, a new global route of the same placement lands some
55 ps below the stage's own routes (-8.5 ps against -64.9 ps in the trial),
so what repair wins on one set of global routes is not all kept when the
nets are routed again.

.. image:: images/groute_aba9251.png
   :alt: global-routed database of the trial with the fitted wire figures, one colour per unit, repair buffers in black

The trial's global-routed database holds 204,624 cells, 47,417 of them
repair buffers, which gather along the middle band and around the east
block.

Clock transition
----------------

The worst clock transition of run 26 is at the input of ``wire35379``. It
is already in this build's tree-stage database, a ``BUFx6f_ASAP7_75t_SL``
that drives ``net35378`` from ``clknet_4_11__leaf_clk_loader``, so it comes
from the clock-wire repair of the tree stage and not from a later repair
of signal nets.

Not run
-------

- Detailed routing and the ECO with the fitted figures, so whether they
  take back the 60 ps that the routes lose is not known.
- The layout checks and the rest of sign-off on the rebuilt final database
  (see above).
- The fit was taken on one route of one placement; the bins of the fit were
  not checked per unit or per region.

A separate run of the mutants check with ``patience = 16`` in place of 4
(770 s against 543 s) left the same six survivors, so the proofs that would
replace them do not finish with four times the time either; the setting
stays at 4.
