Cell padding and layer adjustments
==================================

The router's first pass on the flow of 2b19891 (``16_west_pins.rst``) left
94,203 markers over every area that holds cells. We read where they lie,
tried two fixes on that database after the clock tree, and put the ones
that helped into the flow.

Where the markers lie
---------------------

The first pass's report (52,158 markers written) by type and layer, the
largest groups:

.. list-table::
   :header-rows: 1

   * - type
     - layer
     - markers
   * - end-of-line keep-out
     - M2
     - 6,376
   * - recheck
     - M2
     - 5,076
   * - metal spacing
     - M3
     - 4,991
   * - short
     - M2
     - 4,964
   * - end-of-line spacing
     - M2
     - 4,907
   * - recheck
     - M3
     - 3,016
   * - short
     - M4
     - 2,200

Almost all are between two signal nets; about 600 involve a cell's own
shapes. By 20 um square the count is 100 to 500 wherever cells stand, and
2,000 to 2,400 in the six squares at x 0 to 60 um, y 140 to 180 um and
y 80 to 100 um, the west end of the middle band along the macro rows. The
router's wire by layer was M2 415 mm, M3 583 mm, M4 490 mm, M5 283 mm,
M6 325 mm and M7 98 mm, while the global route used 27% of all its
resources with no overflow. The crowding is local to the lower layers that
the cells' pins need, not a shortage of tracks.

Padding on the placed database
------------------------------

Padding of sites on both sides of every cell was given to the detailed
placer alone, on the database after the clock tree, followed by the
stage's global route without repair and the first router pass (8 threads,
outside the flow).

* Two sites each side: the legalizer failed (DPL-0036), with 132 cells
  without a place within the 60 um window, all in the crowded areas.
* One site each side: legal. The first pass then had 30,295 markers at 30%,
  against 25,998 at that point without padding, and it was stopped there.

Padded in legalization alone, cells crowd their neighbours further, so the
room has to come from global placement. The flow now pads three sites each
side in global placement and two in every legalization (commit ffc6630).
With two, the second legalization of resize left one repair buffer without
a place (DPL-0036), so legalization pads one site (commit cb6b7c4). Setup
after resize at SS (ideal clocks) was +1.0 ps on the RTL of 8154bf0 and
-54.7 ps (23 endpoints, TNS -0.05 ns) on the RTL of d6d8c45 with the same
flow, against -42.4 ps unpadded on the flow of 2b19891. A small RTL change
moves the result as much as the padding does, so we read no timing gain
into it. The global placement (flow of 38e7124) shows the same unit
regions as before:

.. image:: images/place_padded_38e7124.png

Layer adjustments
-----------------

With the same database and no padding, the global route was run with more
capacity taken off M2 and M3, to push the longer wires up:

.. list-table::
   :header-rows: 1

   * - M2, M3 adjustment
     - extra global-route rounds
     - overflow
     - M2 demand
     - wire (global)
     - first pass at 20% / 30%
   * - 0.3, 0.2 (flow of 2b19891)
     - 14
     - 0
     - 791,974
     - 2.487 m
     - 19,731 / 25,998
   * - 0.6, 0.45
     - over 37, stopped
     - not cleared
     - n/a
     - n/a
     - not run
   * - 0.45, 0.3
     - 19
     - 0
     - 643,586
     - 2.535 m
     - 16,351 / 21,748

The global route's report with 0.45 and 0.3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1355977        643586           47.46%             0 /  0 /  0
   M3             2281046        927238           40.65%             0 /  0 /  0
   M4             2567027        882694           34.39%             0 /  0 /  0
   M5             2572113        555076           21.58%             0 /  0 /  0
   M6             2366720        607715           25.68%             0 /  0 /  0
   M7             2112361        185475            8.78%             0 /  0 /  0

M7 still carried only 8.8% of its resources. The flow's
global route now uses 0.45 and 0.3 (commit fcc5fdd). The adjustments moved
from ``route_settings.tcl`` into ``groute.tcl``, so that a change of them
no longer reruns the clock tree.

Other changes in the same run
-----------------------------

* The ECO stage runs twice: the functional round as before, then a round
  under the capture SDC with ``scan_en`` free that repairs hold only. The
  test modes have one clock, so the flow's SS and FF session times them as
  sign-off does. A trial of that round alone on the routed database of
  55e7d6d, with sign-off's SS parasitics read for both corners, took hold
  from -55.1 to +4.1 ps; its routing was not run. A first attempt to swap
  SDCs inside one session failed: OpenSTA can't remove a port delay that
  counts from a reference pin, and deleting its clock first crashed the
  next timing update.
* RTL 8154bf0 takes ``axi_phase`` into an ordinary port register, whose
  inverse the divider's flop loads, for the clocks check's port skew
  (``15_complete_signoff.rst``).
* RTL d6d8c45 leaves the write issued with a first beat out of the loader's
  bit count, for the bench's zero-symbol steps (``03_mutants.rst``).

Not run yet
-----------

The flow with all of these changes has not reached detailed routing at the
time of this record; its figures go into the next record.
