Placement density 0.50
======================

After the density cap of ``18_west_congestion.rst``, the router's markers
stand in the band just east of the cap and in the east block of
multipliers, butterfly adders and equalizer
(``23_scan_order_and_bypass.rst``), whose 20 um squares held 50 to 68% of
their area in cells and 1,300 to 1,800 signal pins per 100 um2 after
global routing, with 87 to 96% of M2's tracks taken. The global placer's
target density was 0.60, the platform's. This run lowers it to 0.50 and
judges the change at placement, at global route and on the router's first
pass. It is an experiment on the branch ``exp-density`` (one commit over
5730fe1, ``flow/settings.tcl`` only), not merged into the flow.

What was run
------------

In a worktree of that branch, with the synthesis of the build of
``23_scan_order_and_bypass.rst`` (same RTL, 99f46d9, and same synthesis
script): ``make groute NUM_THREADS=4``, then ``make route DROUTE_END_ITER=0
NUM_THREADS=10`` (one router pass). ``scripts/square_map.py`` read the
databases after global placement and after global routing of both builds.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.60 (flow of 667fe73)
     - density 0.50
   * - global placement HPWL (GPL's last reported)
     - 1.767 m
     - 1.880 m
   * - setup WNS at SS after resize
     - +18.8 ps
     - -18.8 ps
   * - area after resize (um2, macros included)
     - 49,757
     - 50,131
   * - setup WNS at SS after the tree's repair (flow's view)
     - +8.7 ps
     - -31.2 ps
   * - hold buffers of the tree stage
     - 922
     - 1,117
   * - global route usage M2 / M3 / M4, overflow
     - 49.5% / 42.3% / 37.1%, 0
     - 55.3% / 46.6% / 38.2%, 0
   * - global wire length
     - 2.611 m
     - 2.692 m
   * - setup WNS at SS after global route, before / after repair (flow's view)
     - -79.3 / +8.3 ps
     - -49.8 / -20.8 ps
   * - area after global route (um2)
     - 51,131
     - 51,531
   * - router's count after pass 1
     - 79,467
     - 69,854

Squares after global placement (cell area in % of the area outside
macros, signal pins per 100 um2):

.. code-block:: text

   square (um)             density 0.60       density 0.50
   x 260-360, y 60-160     50%, 1,358         44%, 1,172
   x 40-120, y 120-160     22%, 724           19%, 607

After global routing, with the repair buffers (tracks taken in %, full
gcells in % in parentheses):

.. code-block:: text

   density 0.60
   square (um)             cells  area  pins          M2          M3          M4          M5          M6          M7
   x 260-360, y 60-160     45305    59  1544     90 (41)     76 (12)     66 (10)     43 ( 3)     52 (11)     31 ( 2)
   x 40-120, y 120-160     10827    41  1042     94 (50)     80 (14)     86 (24)     59 ( 3)     87 (34)     47 ( 4)
   density 0.50
   x 260-360, y 60-160     41149    53  1376     90 (37)     77 (13)     62 ( 8)     44 ( 5)     44 ( 8)     34 ( 3)
   x 40-120, y 120-160      8977    35   872     93 (42)     81 (12)     81 (13)     58 ( 2)     77 (15)     36 ( 2)
   x 80-240, y 100-140     17313    32   817     90 (32)     70 ( 3)     78 ( 9)     32 ( 0)     74 (18)     24 ( 1)

(The band x 80-240 read 89% (31) on M2 at 0.60.)

Reading
-------

The lower target spreads the two crowded areas by about a tenth in cells
and pins and takes a fifth to a half of the full gcells off M4 and M6
there, but M2 stays about 90% taken and the wire grows 3%. Setup after
each repair is 29 to 40 ps worse (resize, tree, global route), although
before the global route's repair it read 30 ps better, and the repair at
global route no longer closes setup in the flow's view. The router's first
pass meets 12% fewer violations (69,854 against 79,467); how that carries
into later passes was not measured, and the database was not routed
further. The setting is not taken into the flow on this evidence alone: a
tenth less crowding for the setup that it costs does not reach a clean
route, and the crowding's cause is the amount of logic and repair buffers
in the east block and the band's crossbar wiring, which a lower target
only spreads.

The resize stage of both builds inserts about 35,000 buffers in about
11,000 nets for about 13,000 slew violations (12,949 and 34,299 buffers at
0.60, 13,055 and 36,495 at 0.50),
8.5% of the area: a quarter of the design's cells after the tree are
repair buffers, and each adds pins to the crowded squares.

Where they go, read on the resized database at 0.60 (an OpenROAD script
outside the flow that walks each buffer up to the first driver that is not
a repair buffer): 34,812 buffers under 11,426 driving pins; 9,397 drivers
take 1 to 4 buffers (20,376 in all), 2,028 take 5 to 19 (14,408), and one,
the core reset's select mux, takes 28. The 690 drivers with 8 or more
buffers (6,708 buffers) reach only 6 cells each on average, so these are
long wires rather than wide fanouts; 144 of them feed the exchange's write
register (1,240 buffers), and by the driver's place most lie at x 240 to
320 um (3,418) and x 120 to 160 um (1,482). No net stands out: the buffers
follow the length of the wires in general, under the 120 ps slew that the
flow repairs to (25% below the SDC's 160 ps, the rev B working margin).

Markers in the report after the one pass (46,877; the router counted
69,854), by 40 um square (x across, y up):

.. code-block:: text

   y\x     0    40    80   120   160   200   240   280   320   360
    240    36    41    67    13    65     0   213   336    56     1
    200   243   115   172    10   229    17   748   775   733   219
    160   470   995   916   281   352   210   866   916   615   192
    120  1225  2272  2134  1043  1138   654  2570  4950  1466   231
     80   470   661  1686  1611  1817  1341  2013  1666  1087   288
     40   313   262   123     0   227     1  1636   960   746   313
      0   107   132    99     3   219    21   517   392   540    41

The same two areas lead after one pass as after two at 0.60: the band at
x 40 to 120 um and the east block at x 240 to 320 um, y 80 to 160 um.
