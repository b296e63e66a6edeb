Core reset stage, fitted wire figures in resize, and a cap on the hub
=====================================================================

Two builds of the RTL of 08be229 from run 39's scan-stitched placement
(``3_place_scan.odb``; synthesis, floorplan, scan swap, placement and
stitching are unchanged and were not run again), side by side at
``NUM_THREADS=7`` each, to the global route stage:

- A, the flow of 5992eb7: resize times with the wire figures fitted to the
  extraction (as the tree and global-route stages do), and places the core
  reset's last synchronizer stages and its test bypass mux at the centre of
  the gates they reset.
- B, the same and a partial blockage over the hub for resize's second
  global placement only (branch ``hub-density``, 38% over the band between
  the west bank groups, x = 50.2 to 157.1 um, y = 86.2 to 170.9 um).

Both answer run 40 (``40_mended_rtl_detailed_route.rst``), whose detailed
route did not converge, with its markers in the hub and its worst setup
paths on the core reset's distribution.

Where the core reset's gates lie
--------------------------------

A session on ``3_place_scan.odb`` followed the output of
``u_core_reset.u_mux`` through synthesis' buffers (22 of them) to the 223
gates that take the reset, and counted them in 40 um squares: 92 at
x = 200 to 240 um, y = 200 to 240 um, 44 and 37 in the two squares west and
north-west of it (the sequencer and the pilot extractor's control), 18
in the east strip and the rest scattered. Their centre is (215.6, 220.3) um.
The synchronizer's cells were at (20, 2) um, by the reset pins at the
south-west corner, so its output crossed about 410 um of the die, through
the hub, before it reached them. The resize stage now moves ``u_third``,
``u_fourth``, the test-mode inverter and the bypass mux to the centre
(the nearest point clear of the macros), holds them while global placement
spreads the repair buffers, and leaves the first two flops, where the reset
asserts, by the pin.

Repair's buffers against the wire figures
-----------------------------------------

Sessions on ``3_place_scan.odb`` ran resize's repair_design alone (SS,
placement estimates, port buffers first, nothing saved), with the platform's
wire figures, the fitted ones, the fitted ones with the M4 and M5 average
for signal wires, and gain-based buffering (``-buffer_gain 4.0``):

.. code-block:: text

   wire figures        slew violations  buffers added  nets   in the hub*
   platform                     11,485         27,253   9,778       1,828
   fitted                       14,460         37,702  12,327       2,698
   fitted, M4 and M5                 -         34,269  11,625       2,403
   platform, gain 4.0            3,646         34,661  57,454       4,699
   fitted, gain 4.0              4,612         38,024  60,986       5,013

   * x = 60 to 140 um, y = 80 to 170 um, before the second placement

Gain-based buffering puts buffers on five times as many nets (20,000 of
them BUFx2) and twice as many in the hub, so it was not taken. With the
fitted figures resize adds about 10,000 more buffers than with the
platform's, which the tree stage's repair_design added in run 39 anyway
(13,883 there) after the second placement, where they stayed where they
were put; with the fitted figures in resize they are in place before that
placement spreads them.

Resize and tree stages
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 39 (flow of 0f1c2f4)
     - A (5992eb7)
     - B (A and the hub cap)
   * - resize: buffers from repair_design
     - 27,253 (11,485 slew violations)
     - 37,734 (14,461)
     - 37,734 (14,461)
   * - resize: setup before its second repair, after the second placement
     - not read
     - -515.3 ps
     - -475.3 ps
   * - resize: worst slack at its end, HPWL after legalization
     - +4.4 ps, 1,813,672 um
     - -187.8 ps, 1,991,835 um
     - -128.1 ps, 2,046,084 um
   * - tree stage: buffers from repair_design
     - 13,883 (6,242 slew violations)
     - 13,661 (5,589)
     - 17,668 (6,721)
   * - tree stage: setup before its repair
     - not read
     - -413.7 ps (``u_gate_xchg.u_icg_0_2_2/ENA``)
     - -386.7 ps (``u_gate_eq.u_icg_3_0_13/ENA``)
   * - tree stage: setup and hold at SS at its end
     - -159.2 ps (TNS -97.7 ns), +7.9 ps
     - -87.2 ps (TNS -0.79 ns), +6.5 ps
     - -124.0 ps (TNS -48.1 ns), +5.5 ps
   * - tree stage: HPWL after legalization, cell area
     - not read, 52,142 um2
     - 2,039,045 um, 53,527 um2
     - 2,138,519 um, 54,126 um2
   * - wall time, resize and tree stage (7 threads, two builds side by side)
     - 33 and 78 minutes (14 threads, alone)
     - 62 and 112 minutes
     - about the same as A

The fitted wire figures in resize did not take buffers away from the tree
stage: its repair_design still adds about 13,700 of them (A) for 5,589 slew
violations. Those come from resize's second placement, which moves the
cells of the nets that resize has just buffered, and after which resize
repairs setup but not slew; the tree stage then buffers those nets where
they lie. Resize ends 10% longer in wire (HPWL) than in run 39, with 10,500
more buffers, and 190 ps short where run 39 met.

The reset stage's move is what changed the tree stage's setup: its repair
ends at -87.2 ps with 114 failing endpoints at SS (run 39: -159.2 ps, 743
endpoints, 343 of them in the register slave behind the reset's
distribution). Its worst endpoint is now ``u_loader.ready_q`` (the
``smp_valid`` path of run 40), no longer a register-slave or clock-gate
enable path.

The hub cap (B) did what it was set to do at resize: the hub's squares
held 14 to 24% of their free area in cells (A: 30 to 46%), and its signal
pins fell to 359 to 766 per 100 um2. The cells went to the band's east half
and the west column, which reached 42 to 51% and up to 1,396 pins per
100 um2, and the wires grew: 5% more HPWL than A after the tree stage, 4,000
more of the tree stage's buffers, and setup 37 ps and 47 ns of TNS worse.

Global route stage
------------------

A's global route had not removed its overflow after 22 of the router's
extra rounds and 53 minutes (run 39: no overflow after 16 minutes) and was
stopped as not converging; its database was not saved. B's reached no
overflow in the third extra round (6 min 47 s for the global route) and
ended the stage (18:05 to 19:33, about 40 minutes of it the setup repair)
with:

.. code-block:: text

   setup at SS  -58.2 ps, TNS -0.11 ns, 2 endpoints in the repair's view
                (u_loader.ready_q, the smp_valid path)
   hold         +9.9 ps at SS, +9.1 ps at FF
   cell area    54,205 um2
   wire         2,649,906 um (run 39: 2,450,639 um)
   layers       M2 50.1%, M3 46.4%, M4 30.3%, M5 22.2%, M6 24.6%, M7 4.9%
   antennas     no net or pin over the ratio

``scripts/square_map.py --square 20`` on B's global route stage database,
the middle band's rows (x across, y down); M2, M4 and M6 tracks taken in %:

.. code-block:: text

   M2   y     0   20   40   60   80  100  120  140  160  180  200  220  240  260  280
      160    55   71   77   81   84   91   72   64   84   87   88   86   85   70   79
      140    70   91   89   88   88   89   74   65   86   91   88   91   86   75   82
      120    71   83   86   84   84   83   73   74   84   90   91   90   83   73   77
      100    72   81   83   81   84   83   82   87   88   92   90   92   86   84   73
       80    67   71   76   79   80   79   70   81   85   89   94   93   87   76   78
   M4 160    12   39   57   60   70   87   37   39   55   64   70   56   66   19   37
      140    20   73   81   74   75   71   29   12   55   73   67   75   49    8   19
      120    21   51   74   74   73   58   45   53   66   82   80   80   55   14   12
      100    13   43   70   67   67   66   67   69   80   88   84   85   68   42    6
       80    25   32   54   56   58   59   34   69   77   63   84   83   57   23   25
   M6 160    15   42   67   65   74   78   57   68   49   33   41   35   26   12   36
      140    17   57   83   61   65   64   40   25   34   48   47   49   30   15   16
      120    16   31   58   49   45   36   35   47   64   88   85   88   50   19   14
      100    14   23   33   34   31   28   36   58   82   92   92   94   67   28   13
       80    13   19   26   23   27   29   34   55   67   71   86   85   40   16   11

Against run 39 (``40_mended_rtl_detailed_route.rst``), the hub's squares
(x = 60 to 140 um) fall from 82 to 92% to 58 to 87% on M4 and from 82 to
93% to 28 to 78% on M6, and stay at 79 to 91% on M2. The load has moved
east with the cells: x = 160 to 240 um, y = 80 to 120 um, where the cache
now lies, holds M2 at 85 to 94%, M4 at 63 to 88% and M6 at 64 to 94%, and up
to 1,404 signal pins per 100 um2 (the specification budgets 1,200 in any 20
um square, Floorplan). Whether the detailed router meets there what it met
in run 40's hub is the route's question.

.. image:: images/cts_101cd54.png

The picture draws B's tree stage placement: the hub between the bank
groups holds the exchange's cells thinly, the cache has moved east of it,
under the third bank's group and the first grid, and repair's buffers
number 61,245 (run 40's global route stage: 48,741).

Detailed route
--------------

``make route NUM_THREADS=14`` on B's global route stage database, no pass
cap, started at 19:34. Its first pass (pin access and track assignment
included) ended at about 20:03 with 77,159 violations, against 90,220 in
run 40 and 75,116 in run 38 (``38_first_detailed_route_of_the_dataflow_floorplan.rst``),
at 21 to 28 GB. Its second pass ended at about 20:35 with 30,438 (run 40:
46,962; run 38: 29,263). These are the figures that had been written when this
record was committed; the route was still running.

Not done
--------

A's global route, the route's end, ECO, final database, own checks on it,
sign-off of the layout of rev A and rev B, and the views, for this RTL.
The comment on the fitted wire figures in ``flow/resize.tcl`` gives run
40's count of the tree stage's buffers as its reason; in this run the
fitted figures did not lessen them (above).
