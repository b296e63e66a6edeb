West-end congestion at global route
===================================

The detailed router's markers gather in the westmost 40 um of the core
(``12_detailed_route_passes.rst``), where the middle band meets the first
pin channels. We looked for the cells and nets behind that on the resized
database of RTL d6d8c45 (flow of ba03af0, the build of main), then tried
density caps over the west end and judged each one at placement and at
global route. No detailed routing was run for this record.

How it was measured
-------------------

Each database after resize was routed globally with the layer adjustments
and the 50 congestion rounds of ``flow/groute.tcl`` and without the stage's
repair, in a session outside the flow. The database has no clock tree yet,
so the nets of more than 200 pins were left out (the seven clock nets and
``scan_en``). On the build of main this route came close to the stage's own
first route on the tree database:

.. list-table::
   :header-rows: 1

   * - route
     - M2
     - M3
     - M4
     - wire
     - extra rounds
   * - groute stage, tree database of ba03af0
     - 47.9%
     - 40.4%
     - 35.1%
     - 2.593 m
     - 11
   * - global route alone, resized database of ba03af0
     - 47.0%
     - 39.2%
     - 33.8%
     - 2.471 m
     - 13

``scripts/square_map.py`` reads a database and prints, in 20 um squares,
the cell area outside the SRAMs, the signal pins per 100 um2 and, for a
database saved after global routing, the share of each layer's tracks that
the route takes. A gcell is 0.57 um, and one with no free track left on a
layer is counted as full. The router counts the tracks taken by the layer
adjustments and the rails, so an empty square reads about 55% on M2 and 34%
on M3. Its ``--focus`` option sums chosen areas into one table.

Cause
-----

The middle band's density cap starts at the macros' west edge (x 32.2 um),
so the 30 um west column beside it is placed at the global target. That
column holds the west end of the band's logic at twice the band's density:

.. list-table::
   :header-rows: 1

   * - area (um)
     - cells
     - cell area
     - pins per 100 um2
   * - west column and band, x 2-40, y 140-180
     - 6,837
     - 57%
     - 1,612
   * - south edge of the band, x 2-60, y 80-100
     - 4,829
     - 46%
     - 1,483
   * - middle of the band, x 80-240, y 100-140
     - 16,007
     - 31%
     - 810
   * - whole core
     - 176,509
     - 32%
     - 840

Most of these cells belong to the exchange's two crossbars, not to the
loader. Each cell was given the register groups that its fan-in and fan-out
cones end on (a scratch analysis of the resized netlist, nets above 48 pins
not followed):

.. list-table::
   :header-rows: 1

   * - function
     - x 20-40, y 140-180
     - x 0-60, y 80-100
   * - write crossbar, write register to the pin write registers
     - 2,405
     - 166
   * - write register input select
     - 415
     - 132
   * - OR tree of the write register for the loader's bit count
     - 325
     -
   * - read steering, read registers to the steering register
     -
     - 4,288
   * - write and steering register flops
     - 121
     - 115
   * - other
     - 22
     - 120

The write crossbar is 8 banks of 96 bits, each a one-hot select of the
write register's eight slots (12,300 cells with their repair buffers), and
the read steering is 8 slots of 96 bits, each an 8:1 select of the read
registers (16,100 cells). The write register (x 32-46, y 145-148 by slot)
is filled from the loader's fold adders and read back by its OR tree, so it
stays next to the loader, and the write crossbar stays next to it. Its
selects and outputs account for 25 of the 38 mm of horizontal wire that a
net-bounding-box estimate puts in the square x 20-40, y 140-180, and the
read steering for 40 of 45 mm in x 0-60, y 80-100.

The crossbars also pull registers out of the pin channels. The pin write
registers of banks 2 and 6 sit in channel 1 (x 56-66) instead of channel 2
(x 102-122), and the read registers of banks 0 and 1 sit in the band at
y 104 and 82 um, 80 to 160 um of Manhattan distance from their SRAM
outputs.

At global route the west end is the most crowded area outside the channels
(tracks taken, with full gcells in parentheses):

.. list-table::
   :header-rows: 1

   * - area (um)
     - M2
     - M3
     - M4
     - M5
     - M6
   * - x 2-40, y 140-180
     - 93% (52%)
     - 90% (41%)
     - 74% (18%)
     - 77% (20%)
     - 61% (9%)
   * - x 2-60, y 80-100
     - 91% (40%)
     - 86% (32%)
     - 71% (13%)
     - 75% (19%)
     - 65% (13%)
   * - whole core
     - 79% (22%)
     - 61% (7%)
     - 36% (3%)
     - 44% (6%)
     - 36% (3%)

Density caps
------------

Each variant ran floorplan, scan, placement, stitching and resize in a copy
of the flow of ba03af0 with its change, on 2 or 3 threads, then the global
route alone as above. F's blockages are the same as those of af3fde3, and a
rerun of af3fde3 through resize gave the same placement and the same setup
figures. Setup is at SS with ideal clocks from ``flow/report.tcl`` after
resize, and cell area is the same report's. The placer's figure is the
weighted congestion of its routability mode (``GPL-0056``, lower is
better). The west end is x 2-40, y 140-180. The channel mouths are the 40
um of each pin channel next to the band, and the worst of the four is
given. Full gcells are on M3, the first vertical layer, except in the last
two columns.

.. list-table::
   :header-rows: 1

   * - variant
     - setup WNS, TNS
     - cell area (um2)
     - placer
     - extra rounds, wire
     - west end pins, M3 full
     - worst channel mouth
     - x 260-340, y 90-170, M2 and M3 full
     - full gcells in the core, M2 and M3
   * - flow of ba03af0, cap on the band from the macros' west edge
     - -54.7 ps, -0.44 ns
     - 22,227
     - 1.174
     - 13, 2.471 m
     - 1,612, 41%
     - 35%
     - 27%, 3%
     - 47,227, 15,234
   * - A. band cap from the core's west edge
     - -20.0 ps, -0.07 ns
     - 22,407
     - 1.281
     - stopped in round 23
     - 1,083
     -
     -
     -
   * - B. A, and the west column above and below the band capped too
     - +20.3 ps, 0
     - 22,282
     - 1.111
     - 14, 2.436 m
     - 734, 8%
     - 49%
     - 42%, 13%
     - 46,211, 15,297
   * - C. B at a global density of 0.50
     - +16.1 ps, 0
     - 22,612
     - 1.235
     - 16, 2.604 m
     - 670, 6%
     - 46%
     - 41%, 13%
     - 48,236, 14,343
   * - D. B with 30 um pin channels
     - +3.8 ps, 0
     - 22,142
     - 1.121
     - 11, 2.412 m
     - 745, 14%
     - 43%
     - 21%, 4%
     - 47,059, 15,670
   * - E. B with the band cap reaching the east core edge
     - +12.7 ps, 0
     - 22,468
     - 1.156
     - stopped in round 25
     - 826
     -
     -
     -
   * - F. one cap from the core's west edge to the macros' east edge, full height (af3fde3)
     - -2.7 ps, -0.01 ns
     - 22,661
     - 1.037
     - 6, 2.454 m
     - 694, 11%
     - 20%
     - 45%, 17%
     - 50,366, 12,674
   * - G. one cap over the whole core
     - +13.4 ps, 0
     - 22,775
     - 1.103
     - 11, 2.672 m
     - 995, 20%
     - 39%
     - 20%, 2%
     - 49,411, 14,114

Every cap took the crowding out of the west end, but it went where the
crossbars went. With the band alone capped (A), the cells moved into the
uncapped west column above and below the band, and the route was stopped
in its 23rd extra round with overflow left. With the whole west column
capped (B, C and D), they moved into the mouths of the pin channels, where
the SRAM pins already fill M3 and M5. Extending the band's cap to the east
edge (E) left overflow after 24 rounds. With the channels capped too (F),
the exchange spread over the west half of the band at the cap, and the
placer moved the cache east of the macro rows beside the butterfly. The
crowding of F now sits there and in the band at x 40-100, y 120-160.

Timing did not suffer from any of them. In most variants the worst path
still ends at a pin write register, from the port select or the
transform's request word, and in all of them the write crossbar sits
nearer the channels than before. Placements differ a good deal between
runs (B and C also moved the cache east), so each figure is one sample.

F is the variant that we keep. Its tracks taken, with full gcells in
parentheses, beside the flow of ba03af0:

.. list-table::
   :header-rows: 1

   * - area (um)
     - flow
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - x 2-40, y 140-180
     - ba03af0
     - 93% (52%)
     - 90% (41%)
     - 74% (18%)
     - 77% (20%)
     - 61% (9%)
     - 55% (8%)
   * -
     - af3fde3
     - 83% (25%)
     - 73% (11%)
     - 41% (3%)
     - 39% (1%)
     - 33% (1%)
     - 23% (3%)
   * - x 2-60, y 80-100
     - ba03af0
     - 91% (40%)
     - 86% (32%)
     - 71% (13%)
     - 75% (19%)
     - 65% (13%)
     - 59% (6%)
   * -
     - af3fde3
     - 83% (13%)
     - 73% (4%)
     - 30% (0%)
     - 31% (1%)
     - 15% (0%)
     - 25% (3%)
   * - channel 1, south mouth, x 48.9-68.9, y 46-86
     - ba03af0
     - 83% (32%)
     - 89% (35%)
     - 51% (5%)
     - 88% (30%)
     - 56% (5%)
     - 61% (10%)
   * -
     - af3fde3
     - 76% (14%)
     - 86% (20%)
     - 17% (3%)
     - 56% (6%)
     - 29% (0%)
     - 26% (3%)
   * - band, x 40-100, y 120-160
     - ba03af0
     - 89% (29%)
     - 78% (9%)
     - 65% (7%)
     - 39% (0%)
     - 49% (6%)
     - 37% (4%)
   * -
     - af3fde3
     - 95% (50%)
     - 87% (23%)
     - 83% (16%)
     - 59% (4%)
     - 78% (14%)
     - 40% (5%)
   * - x 260-340, y 90-170
     - ba03af0
     - 84% (27%)
     - 58% (3%)
     - 33% (2%)
     - 19% (0%)
     - 18% (2%)
     - 22% (2%)
   * -
     - af3fde3
     - 92% (45%)
     - 78% (17%)
     - 69% (13%)
     - 48% (6%)
     - 54% (10%)
     - 37% (4%)
   * - whole core
     - ba03af0
     - 79% (22%)
     - 61% (7%)
     - 36% (3%)
     - 44% (6%)
     - 36% (3%)
     - 28% (2%)
   * -
     - af3fde3
     - 81% (23%)
     - 62% (6%)
     - 38% (5%)
     - 41% (4%)
     - 37% (4%)
     - 25% (2%)

The route's own report for F (ba03af0 in the first table above):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1355897        711735           52.49%             0 /  0 /  0
   M3             2281046        938166           41.13%             0 /  0 /  0
   M4             2567013        914670           35.63%             0 /  0 /  0
   M5             2572113        420447           16.35%             0 /  0 /  0
   M6             2366720        644311           27.22%             0 /  0 /  0
   M7             2112361         97233            4.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2454191 um

M3 full gcells in % by 20 um square up to x 320 um, ba03af0 on the left and
af3fde3 on the right. Gcells under the SRAMs are left out, and a dot marks a
square that has none outside them:

.. code-block:: text

         y  0 20 40 60 80 100 120 140 160 180 200 220 240 260 280 300    0 20 40 60 80 100 120 140 160 180 200 220 240 260 280 300
       240  0  0  0  0  0   0   2   0   0   0   0   0   0   0   0   0    0  0  0  0  0   0   3   0   0   0   0   0   0   0   0   0
       220  0  1  3  0  .   4  19  18  11   .   .   .   6   1   0   0    0  0  1  1  .   0   9   0   0   .   .   .   2   1   1   0
       200  1  6 26 12  .   7   7  17  16   .   .   .  15   0   2   2    0  0  5  2  .   3   5   0   0   .   .   .   9   3   3   1
       180 18 32 29 19  .   7   0   3   4   .   .   .   4   0   2   4    0  2  7  5  .  11  13   0   2   .   .   .  10   5   2   0
       160 41 46 35 34  8  10   5   4   5   5   5   5  15   5   9   1    1  8 15 14 11   6   8   3   4   5   5   5   9   5   2   9
       140 35 34 15 20  4   6   3   2  10  10  12   8  10   6   8   1   12 21 25 29 23  20   3   0   0   0   0   0   8   7   5  10
       120 10 12  6  4  2   5   8  12  15   9  16  20  15   3   0   0    4 20 20 27 15   3   1   1   2   0   1   1  20  35  42  52
       100  2  5  6  7  2   3   3   4   2   1   2   2   5   1   1   2    4  6  6  4 15   9   5   8   5   4   5   2  14  30  18  16
        80 31 32 29 24  3  23   2   0   1   4   0   0  10   5   1   1    3  3  6 16  8   7   3   4   3   1   0   0   9  13   2   3
        60 22 49 38 36  .  44  11   .  10  25   .   .   7  14   1   0    0  1 10 28  .   6   6   .   5   3   .   .   9  29   2   1
        40  0 20 29 12  .  19   6   .   3  20   .   .  10  22   8   0    0  0  2 28  .   4   4   .   0   1   .   .  21  21   8   0
        20  0  0 13  9  .   4  14   .   1  17   .   .   0  10   0   0    0  0  1 16  .   2   0   .   0   0   .   .   6   9   4   0
         0  0  2  2  3 25   0  12  25   4   6  25  25  17   2   0   0    0  2  2  3 25   1  18  25   4   3  25  25  17   3   1   0

.. image:: images/west_ba03af0.png

.. image:: images/west_af3fde3.png

The two pictures show the resized databases of ba03af0 and of F. In F the
channels are thin, the exchange fills the west half of the band at an even
density, and the cache sits east of the macro rows.

Markers against the global route
--------------------------------

The build of ba03af0 has since been routed to two router passes
(``21_rebuild_to_detailed_route.rst`` on main). Its report lists 28,874
markers, 16,864 (58%) of them in the westmost 40 um, and the most in the
squares x 20-40, y 160-180 (2,990) and y 140-160 (2,884). By 20 um square
they follow the full gcells of M2 and M3 together in our global route of
the same database (squares at least half outside the SRAMs):

.. list-table::
   :header-rows: 1

   * - M2 and M3 gcells full
     - squares
     - mean markers
   * - under 20%
     - 138
     - 28
   * - 20% to 30%
     - 33
     - 211
   * - 30% to 40%
     - 10
     - 544
   * - 40% and more
     - 7
     - 1,699

Seven squares reach 40% in ba03af0's route and five in F's. Weighted by the
mean markers of ba03af0 in finer steps of this kind, F's route points to
about 8% fewer markers than ba03af0's (25,800 against 28,100 in the same
squares) and G's to 12% fewer. This is a rough guide from one route, but
it says that no cap of this kind will make the router converge on its own.

Change
------

Commit af3fde3 replaces the middle band's cap with one partial blockage of
45% from the west core edge to the macros' east edge over the full height
(``macro_span_max_density`` in the placement settings, which replaces
``band_max_density``). Resize removes it before legalization like the old
one. ``scripts/check_floorplan.py`` passed on F's placement. The plan's
floorplan section (``doc/plan.rst``) and the comment on the band's cap in
``flow/resize.tcl`` still describe a cap on the band alone. We keep F for
the next full run, whose first router pass is the real test.

What F does not do is lower the crowding of the whole core. Over the core
it has 7% more full gcells on M2, 17% fewer on M3, 2% more cell area and
2,760 more buffers from the slew repair. The band at x 40-100, y 120-160
now has M2 as full as the west end had before, though with 1,006 pins per
100 um2 against 1,612. The crowding follows the two crossbars, so a lasting
cure is in the exchange's structure (a write crossbar slice per pin
channel, for instance), which this record does not try.

Not run
-------

* No detailed routing of any variant, so the router's markers on F are
  unknown. The next full run is the check, against 81,224 markers after the
  first pass and 28,874 in the report after two on ba03af0.
* No clock tree or global-route stage of the flow on any variant. The
  global routes here are on resized databases without the clock nets and
  ``scan_en``, and without repair.
* Each variant was placed once. The cache's move east in B, C and F shows
  how far one placement can differ from the next, so the timing gains can't
  be put down to the caps alone.
* The cell classes come from a scratch analysis of cones and net bounding
  boxes outside the repository.
* The global routes of A and E were stopped in their 23rd and 25th extra
  rounds with overflow left. Their overflow count was not printed.
