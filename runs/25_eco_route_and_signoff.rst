Sign-off of the route of 667fe73, the ECO's routing, and a scan-order fault
===========================================================================

The build of ``23_scan_order_and_bypass.rst`` (RTL of 99f46d9, flow of
667fe73, two router passes) had no final database, because the ECO stage's
incremental global route did not finish. We worked on the ECO's routing, and
meanwhile took the routed database without the ECO to GDS and ran every
check of sign-off on it. Sign-off found the final netlist unequal to the
synthesized one, from a fault in the clock-tree stage's scan reorder, which
is now fixed; the build was restarted from the clock tree.

What was run
------------

- Three ECO functional rounds on the routed database, from copies of
  ``flow/eco.tcl`` as it stood at each step, with 6 to 8 threads and
  ``DROUTE_END_ITER=1``.
- ``flow/finish.tcl`` and ``scripts/stream_gds.py`` on ``6_route.odb``
  itself, in a separate checkout of 0495a28 whose ``build/`` held the
  synthesized netlist and the stage databases of that build.
- ``signoff run signoff/pincer_fft.toml --only X -j N --out
  build/signoff/G`` in four groups: function (lock, design, size, bench,
  coverage, mutants; in the main checkout of 0495a28, 10 min) and, in the
  separate checkout with ``--record``, layout (routing, antenna, drc, lvs;
  72 min), timing (slack, clocks, electrical, corners, parasitics, sdc,
  constrained, exceptions, crossings; 78 min) and logic (gatesim, equiv,
  rtl, structure, frozen, placement, macros, grid, power, ir, rebuilt,
  levels, goals, faults; 32 min). The last three ran side by side, against
  the 4 h 27 min of one run in ``15_complete_signoff.rst``.
  ``runs/signoff.csv`` holds their figures; ``synth_cells``,
  ``bench_symbol_cycles`` and ``power_mw`` are still those of
  ``15_complete_signoff.rst``, since the function group did not record and
  the power check made no figure.
- The project's own checks of ``make signoff`` on the same final database.

The ECO's global route
----------------------

In a session that reads a routed database, ``global_route
-end_incremental`` spent its time in FastRoute's maze rounds
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``
in every stack sample) and had not finished after 1 h 55 min. A plain
``global_route`` on the routed database routes only nets that have no
wires:

.. code-block:: text

   [INFO GRT-0001] Minimum degree: 2147483647
   [INFO GRT-0014] Routed nets: 0

So the ECO now removes the wires of the nets it touched, and one plain
global route with three rounds against overflow, without its timing-driven
mode, lays their guides:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 11233
   Total          9291757        433480            4.67%             8 /  5 / 673
   [INFO GRT-0303] Global routing runtime = 00:00:29

The detailed router of this OpenROAD does not route those nets alone: its
track assignment covered all 1.6 million wires, and its first pass ended with
85,085 violations (79,467 in the route stage). In its second pass it stopped
twice at the same place:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pilot_extract.u_equalizer.window1\[253\]_reg/SI does not have access point

The second time the stored access points had been cleared first. A probe of
the database after the ECO's edits found the flop's neighbours, orientation
and nets as they were before the ECO, so the edits did not cause it. The
ECO now also removes every signal wire before the router, so that it starts
from guides alone as in the route stage. That third round was killed by the
kernel for memory (three sign-off groups ran beside it) during the router's
first pass, so the change has not yet been judged; the rebuild below is its
first full test.

Sign-off of the route without the ECO
-------------------------------------

.. code-block:: text

   PASS  lock, design, size, bench (15 of 15), coverage, structure, crossings,
         placement, macros, parasitics, corners, sdc, constrained, exceptions
   FAIL  clocks       18 of 19 items passed; the one failure says that nothing
                      fails under the pending row for clocks, which is removed
   OPEN  mutants      24 of 30 caught (85% needed)
   OPEN  lvs          2135 shorts
   OPEN  routing      4 of 39 items passed; 0 of 191675 nets open
   OPEN  drc          3 of 19 items passed
   OPEN  electrical   10 of 19 items passed (slew 262 pins at SS)
   OPEN  slack        57 of 69 items passed
   FAIL  equiv        21 of 18680 registers' next states differ from the synthesised netlist
   FAIL  rtl          21 of 18858 registers' next states differ from the RTL
   FAIL  gatesim      12 of 24 items passed (every run fails on the final netlist)
   FAIL  grid         8 supply pins are on no net of their kind: clock_bypass_0/VDD ...
   ERROR power, ir    the workload fails on the final netlist
   ERROR goals        bench_symbol_cycles not measured (bench was in another group)

.. list-table:: Main figures against the sign-off of 55e7d6d
   :header-rows: 1

   * - figure
     - 55e7d6d (``15_complete_signoff.rst``)
     - 99f46d9, flow of 667fe73, no ECO
   * - setup, func, SS
     - -99.8 ps, 712 endpoints
     - -46.5 ps, 220 endpoints, -2.3 ns in all
   * - hold, func, FF
     - -6.1 ps, 23 endpoints
     - -7.0 ps, 28 endpoints
   * - hold, shift and capture, FF
     - -43.8 ps, 219 endpoints (clk_cfg to clk_core)
     - -15.8 ps, 97 endpoints (AXI inputs)
   * - removal, shift and capture
     - none
     - -8.0 ps at FF, -2.3 ps at TT (``rst_core_n`` to ``u_core_reset.u_first``)
   * - slew over 160 ps, SS
     - 252 pins
     - 262 pins (worst ``wire12607/A`` 349.6 ps)
   * - routing rule violations / shorts between nets
     - 42,969 / 9,334
     - 37,615 / 5,907
   * - DRC deck markers
     - 16 of 19 rules fail
     - 16 of 19 rules fail, 3,215 markers (M4.S.2 1,085, M4.S.1 742,
       M4.AUX.3 741, V4 241, M5.S.2 168), at x 288 to 294 um, y 128 to 138 um
   * - LVS shorts
     - 1,842
     - 2,135
   * - wire length
     -
     - 2,281,200 um

Hold in the test modes and the removal misses are what the ECO's test round
repairs, and setup and the func hold misses what its functional round
repaired in the flow's view (-46.5 to +0.2 ps and -13.9 to +10.0 ps).

The project's own checks on this database:

.. code-block:: text

   check_floorplan: pass
   reset_xcheck: pass
   check_final: utilization 53.0% of the core with macros, floorplan target 46% MISS
                SLVT share 9.5% pass
   clock_report: clk_core 471.0 to 604.0 ps at SS, 326.9 to 423.7 ps at FF (350)
                 MISS; skew 133.0 / 96.8 ps (80) MISS; clk_cfg 584.5 ps at SS (420)
                 MISS; clock transition 90.8 ps (80) MISS; every SRAM leads by
                 33.0 ps or more at FF
   scan_shift: pass

Rev B exposure at the end of this flow (without the ECO): 197 endpoints
with hold slack under 5 ps at FF and none at SS, 1,681 nets over 120 ps of
transition at SS and 50 at FF.

The scan-order fault
--------------------

The 21 registers that equiv and rtl name are ``s3_negated[1]``,
``s3_triple[1]`` and ``s3_ya[16]`` of the equalizer, all loads of
``s2_ya[16]_reg``, and two window flops. In the final netlist the flop's QN
net drives one scan input and nothing else, and its four functional loads
hang on ``wire24022``, whose input is ``pair_ya[21]_reg``'s QN. Reading the
net in each stage's database:

.. code-block:: text

   4_resized  _107997_: wire24022/A s2_ya[16]_reg/QN
   4_resized  _091081_: s0_ya[20]_reg/SI pair_ya[21]_reg/QN _223111_/A
   5_cts      _107997_: s4_real_low[0][8]_reg/SI s2_ya[16]_reg/QN
   5_cts      _091081_: wire24022/A pair_ya[21]_reg/QN _223111_/A

The scan reorder of the tree stage walks back from each ``scan_out`` port
through buffers to the chain's last flop, and moves the pin it reaches onto
the new last flop. Resize had put a repair buffer there that fed the
functional loads as well, so the loads moved with it. The walk now stops at
the first net with other loads, and moves only the pin that leads to the
port (c35b92d). The scan shift check passed on the faulty netlist,
because every chain was whole.

The grid check's eight pins are the four bypass buffers that the tree stage
makes: they are held against repair, and ``global_connect`` skips held cells
(``ODB-0383``). The tree stage now ties their supply pins as it makes them.

Rebuild from the clock tree
---------------------------

``make route DROUTE_END_ITER=1 NUM_THREADS=8`` with the flow of c35b92d,
from the resize database of the same build:

.. list-table::
   :header-rows: 1

   * - stage
     - flow of 667fe73
     - flow of c35b92d
   * - tree: reorder
     - 6 scan outputs moved, 1,275 idle buffers removed
     - the same counts
   * - tree: hold buffers; setup and hold after repair (flow's view)
     - 922; +8.7, +11.0 (SS), +9.9 (FF)
     - 923; +8.7, +11.0 (SS), +9.9 (FF)
   * - global route: overflow; setup and hold after repair
     - 0; +8.3, +17.3 (SS), +9.7 (FF)
     - 0; -4.3, +15.8 (SS), +6.8 (FF)
   * - router's first pass
     - 79,467
     - 80,903
   * - markers after two passes
     - 27,642
     - 28,027

Sign-off's equiv, rtl and gatesim checks on the global-routed database of
this build (its netlist written from the database) find no differing
register, and every bench run passes from every start on it; rtl rests 29
of 58,933 compare points on 20,000 random cycles. Each check's only failure
says that nothing fails under its pending row. The route then ended with
28,027 markers after two passes (33,321 in the router's count).

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 62 s
           fail pending/*: nothing fails under the pending row pincer_fft:equiv: remove the row
   FAIL  gatesim      24 of 25 items passed, 1051 s
           fail pending/*: nothing fails under the pending row pincer_fft:gatesim: remove the row
   FAIL  rtl          7 of 8 items passed, 1300 s
           fail pending/*: nothing fails under the pending row pincer_fft:rtl: remove the row

.. image:: images/route_c35b92d.png
   :alt: routed layout of 99f46d9 with the flow of c35b92d after two router passes, one colour per unit, router markers in red

The markers lie along the middle band between the bank rows and over the
east block of multipliers, butterfly adders and equalizer, as on the build
of 667fe73.

Mutant survivors
----------------

The six survivors were compared with the unmutated design in one simulation,
every output at every ``clk_core`` edge, over the bench's 12 runs and 30
seeds of a random stimulus (full, short and orphan symbols on every channel,
2K and 4K, RUN, CHAN_CFG and twiddle writes, core and register resets at
random times, sink stalls). No output differed for any survivor. Four can't
change an output from a state that reset reaches (the flush term needs a
first beat during the transform, which ``smp_ready`` prevents; the readout
counter never reaches 4,096; the grid RAM's inverted clock would show only on
reads of one RAM on consecutive cycles; the saturation bit is equivalent over
all 65,536 inputs). The two clock-gate survivors show only from power-up
states that can't be made from outside. The bench was not changed, and the
figure stays at 24 of 30. Weaknesses found on the way: control survivor 100
(``flushed`` in the equalizer) returns ``smp_ready`` one cycle late, which
the interface does not time, so no check was added; and no bench run powers
up in test mode with a single reset edge.

Not run or not judged
---------------------

- The ECO with every signal wire removed (killed for memory).
- A final database with the ECO; sign-off of a netlist with the fixed scan
  reorder.
- The goals check, which needs the bench's figure from the same run; in
  these split runs it had none.
