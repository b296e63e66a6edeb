Rebuild to the global route stage, and one cap over the middle band
===================================================================

The build of ``42_detailed_route_of_the_hub_cap.rst`` was lost with its
machine, so the design was built again from the committed files alone into
an empty ``build/``: the RTL of 08be229 with the flow of 101cd54 (commit
33fb18a; the flow's files have not changed since 101cd54). Beside it, a
second build, C, took the same stitched placement through the resize, tree
and global route stages with one change in resize, on the branch
``band-cap`` (f6b065d): one partial blockage over the whole middle band in
place of the hub's.

What was run
------------

- ``make place NUM_THREADS=14`` (synthesis to scan stitching, as run 39
  ran them), then ``make groute NUM_THREADS=7`` (resize, tree and global
  route stages, as build B of ``41_reset_stage_and_hub_cap.rst`` ran them),
  from 21:24.
- C: ``make groute NUM_THREADS=8`` in its own work tree and build folder,
  from a copy of the first build's synthesis and placement stages (their
  stamps equal by content), from 21:52.
- ``scripts/square_map.py --square 20`` on both resized databases and both
  global route stage databases.
- ``make route NUM_THREADS=14 DROUTE_END_ITER=7`` on the first build's
  global route stage, from 00:06, as in run 42, then ``make eco-func``,
  ``make eco`` and ``make final`` with ``NUM_THREADS=14 DROUTE_END_ITER=7
  ECO_DROUTE_END_ITER=`` (the ECO rounds' routers unbounded, up to 64
  passes), one after another in the background; the ECO's functional round
  became a stage of its own for this (226de16).

The build repeats
-----------------

Every stage of the first build gave run 39's and run 41's B figures
(``39_mended_rtl_rebuild.rst``, ``41_reset_stage_and_hub_cap.rst``), on a
machine about twice as fast:

.. list-table::
   :header-rows: 1

   * - stage (end time)
     - this build
     - run 39 (synthesis to stitching) or run 41, B
   * - synthesis (21:30)
     - 138,229 logic cells, 18,672 flops, 10,977 buffers (flat)
     - the same logic cells and flops
   * - floorplan to scan stitching (21:37)
     - 18,663 flops in 8 chains of 2,332 or 2,333
     - not recorded
   * - resize (22:23)
     - setup -128.1 ps at SS, HPWL 2,046,084 um after legalization
     - the same
   * - tree stage (23:18)
     - 17,668 buffers from repair_design, 758 hold buffers; setup -124.0 ps
       (TNS -48.06 ns), hold +5.5 ps at SS, +8.7 ps at FF; 54,126 um2
     - the same buffers from repair_design, setup, TNS, hold at SS and area
       (run 41 gives no hold-buffer count and no FF figures)
   * - global route stage (00:02)
     - no overflow after 3 extra rounds, 2,649,906 um; setup -58.2 ps (TNS
       -0.11 ns), hold +9.9 ps at SS, +9.1 ps at FF; 54,205 um2
     - the same

Resize, tree and global route stages took 46, 55 and 44 minutes at 7
threads (run 41: about 62, 112 and 88 with two builds side by side).


One cap over the middle band (C)
--------------------------------

In B, and so in the first build, the resize stage's second global
placement runs with a partial blockage of 38% over the hub (x = 50.2 to
157.1 um, y = 86.2 to 170.9 um). The hub then held 14 to 24% of its free
area in cells, about the blockage's share times the placement's target
density (0.38 x 0.46 = 17%), while
the band east of it, on the cache, held 42 to 51% and up to 1,396 signal
pins per 100 um2, where run 42's router markers gathered. C puts one
blockage of 75% over the whole band, from the west bank groups to the
first grids' west edge (x = 50.2 to 241.5 um, same y), so that the band
holds about 0.75 x 0.46 = 35% everywhere.

``scripts/square_map.py`` on the two resized databases (cells by their
centre, area and pins over the area outside macros):

.. code-block:: text

   region                       B: cells  area  pins    C: cells  area  pins
   hub, x 50-157, y 86-171        12,577   17%   438      23,844   32%   855
   band east, x 157-241            26,855   44%  1,227     19,381   33%   865
   cache, x 160-260, y 80-140      21,646   46%  1,182     16,818   36%   909

   resize's end                 B: -128.1 ps, HPWL 2,046,084 um
                                C: -136.8 ps, HPWL 2,017,302 um

The tree stage of C added fewer buffers and ended with better setup, but
its global route needed 25 of the router's extra rounds to remove the
overflow (40 minutes; B: 3 rounds, under 4 minutes), with 4% more wire and
131 ps less setup before the stage's repair:

.. code-block:: text

   figure                                 B                       C
   tree stage: repair_design buffers      17,668                  15,985
   tree stage: setup / TNS at SS          -124.0 ps / -48.06 ns   -97.5 ps / -6.47 ns
   tree stage: hold at SS / FF            +5.5 / +8.7 ps          +10.0 / +6.0 ps
   global route: extra rounds, wire      3, 2,649,906 um         25, 2,756,474 um
   global route: setup before repair      -105.5 ps               -236.6 ps
   global route stage: setup / TNS at SS  -58.2 ps / -0.11 ns     -47.4 ps / -0.31 ns
   global route stage: hold at SS / FF    +9.9 / +9.1 ps          +7.0 / +9.5 ps
   global route stage: cell area          54,205 um2              54,164 um2

``scripts/square_map.py`` on the two global route stage databases, tracks
taken in % in the middle band's rows (x across, y down), and the three
regions with the share of full gcells in parentheses:

.. code-block:: text

   B    y    40   60   80  100  120  140  160  180  200  220  240  260
   M2 140    89   88   88   89   74   65   86   91   88   91   86   75
      120    86   84   84   83   73   74   84   90   91   90   83   73
      100    83   81   84   83   82   87   88   92   90   92   86   84
       80    76   79   80   79   70   81   85   89   94   93   87   76
   M6 120    58   49   45   36   35   47   64   88   85   88   50   19
      100    33   34   31   28   36   58   82   92   92   94   67   28

   C    y    40   60   80  100  120  140  160  180  200  220  240  260
   M2 140    85   89   94   94   91   86   76   83   89   87   90   88
      120    87   85   92   92   90   90   82   84   87   82   86   81
      100    86   87   91   93   91   93   89   85   81   80   79   71
       80    78   84   88   94   88   94   87   84   81   72   71   80
   M6 120    36   64   89   93   88   89   77   47   33   32   33   24
      100    50   73   89   91   88   89   80   59   38   22   14   13

   region                        B: M2       M4       M6          C: M2       M4       M6
   hub, x 50-157, y 86-171       81 (12)   63 ( 4)   47 ( 6)       91 (31)   84 (18)   81 (25)
   band east, x 157-241          89 (33)   76 (12)   70 (19)       83 (17)   66 ( 5)   45 ( 5)
   cache in B, x 160-260, y 80-140  89 (33)   75 (12)   77 (24)    82 (16)   58 ( 4)   41 ( 5)

The band's cell density evened out as planned (C: 39% in the hub and in
the band east at global route), but the crowded tracks did not: they moved
back into the hub, where M2, M4 and M6 reach 88 to 94% over x = 80 to
140 um, the state in which run 40's detailed route did not converge
(``40_mended_rtl_detailed_route.rst``: 82 to 95%).

.. image:: images/groute_bandcap_f6b065d.png

The picture draws C's global route stage: the cache (green) now lies
across the hub, from the west bank groups to x = 200 um, where B has it
east of the hub (``42_detailed_route_of_the_hub_cap.rst``). In runs 38
and 40 the router's markers gathered in the hub, on the cache over the
second bank pair and on the exchange's write registers under the first
(``38_first_detailed_route_of_the_dataflow_floorplan.rst``,
``40_mended_rtl_detailed_route.rst``); in run 42 they sat on the cache east
of the hub; C puts the cache and the crowded tracks back in the hub. The
crowding follows the cache and the wires around it rather than the density
of cells in a region. Capping a region's cell density moves the cache, and with it the
crowding, to wherever the cap is not. What would lessen it is more room
for the cache's own cells, wherever they lie, rather than a cap on a
region; this has not been tried.

C was not taken further: at global route it is no better than B where it
matters to the detailed router, and B's route and its figures are known.
Its flow stays on the branch ``band-cap`` (f6b065d), outside ``main``.


Route stage and the ECO's functional round
------------------------------------------

The capped route repeated run 42's passes to the violation (77,159,
30,438, 29,267, 10,858, 7,563, 5,774, 5,039, 4,195) and saved
``6_route.odb`` at 01:15 with 4,195 markers in its report, 69 minutes
after it started (run 42: 2 h 15 min).

The ECO's functional round started at 01:15 on that database: extraction
in a session of its own, then the round (``flow/eco.tcl``) on the routed
parasitics at SS and FF:

.. code-block:: text

   eco (func): before
   ss: setup WNS -51.1 ps, TNS -660.6 ps; hold WNS 8.0 ps, TNS 0.0 ps
   ff: setup WNS 141.0 ps, TNS 0.0 ps; hold WNS -3.6 ps, TNS -6.2 ps
   [INFO RSZ-0034] Found 475 slew violations.
   [INFO RSZ-0038] Inserted 723 buffers in 446 nets.
   [INFO RSZ-0094] Found 49 endpoints with setup violations.
       final |  0 |  280 |  18 |  0 |  20 | +0.0% | -27.243 | -161.4 | -327.5 | 22 | u_exchange.pin_wdata\[5\]\[51\]_reg/D
   [INFO RSZ-0032] Inserted 71 hold buffers.
   eco: 211515 cells locked for legalization
   eco: 812 cells added, 1977 nets to route again

Setup on the routed parasitics (-51.1 ps) is 7 ps better than the global
route stage's estimate; the setup repair left -27.2 ps on 22 endpoints in
its view. The router, which keeps the wires of the nets that the round did
not touch, counted after each pass:

.. code-block:: text

   pass    0      1      2      3      4      5      6      7      8      9     10
        21,966  7,695  6,635  3,911  2,641  2,162  1,534  1,274  1,061    646    320
   pass   11     12     13     14     15     16     17     18     19     20
          228    202    144     92     49     48     48     34     34     34
   pass   21     22     23     24     25     26     27     28     29     30
           13     12     12     12     12     12     11     11     11     11
   pass   31     32     33     34
           11      9      9      9

Its passes took 1 to 4 minutes each; pass 20 ended at about 02:40 and
pass 34 at about 03:03.
On this machine the route stage's passes took 15, 15, 11, 8, 4.4, 3.6, 3.8
and 3.5 minutes (passes 0 to 7). In run 42 the route stage's own passes
went on from the same 4,195 markers to 848 after six more, each longer than
the one before (10 to 35 minutes on that machine, where passes 4 to 7 took
7 to 9); the ECO's router, starting from the same markers and its own
1,977 nets, reached 34 in 21 passes and 9 in 35, whose time did not
grow; the last markers fall by one or two every few passes.
The round was still routing, with no pass cap, when this record was
committed; its markers, its slack after the round, the test round, the
final database and the sign-off are not in this record.


Not done
--------

The ECO's test round, the final database and GDS, the project's own checks,
the sign-off of rev A and rev B and the views, for this RTL. They follow
the functional round in the same build (``make eco``, ``make final`` and
``make signoff`` with ``DROUTE_END_ITER=7 ECO_DROUTE_END_ITER=``).
