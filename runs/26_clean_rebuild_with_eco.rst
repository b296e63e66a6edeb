Clean rebuild with the ECO to a final database, and its sign-off
==================================================================

The build directory of ``25_eco_route_and_signoff.rst`` was lost with its
machine, so the design was built again from the committed files alone, on a
new machine, into an empty ``build/``: RTL of 99f46d9, flow of c35b92d and
1561906 (the tree of 6766c74). This is the first build whose ECO stage ran
to a final database, and the first final database signed off with the
scan-order fix.

What was run
------------

- ``make final DROUTE_END_ITER=1 NUM_THREADS=8`` from an empty build
  directory, from 11:24 to 15:46.
- ``signoff run signoff/pincer_fft.toml --only X -j N --out
  build/signoff/G --record`` in four groups (-j 6 for timing, -j 4 for the others): function (lock, design, size,
  bench, coverage, mutants; while the ECO ran), then, side by side on the
  final database, layout (routing, antenna, drc, lvs), timing (slack,
  clocks, electrical, corners, parasitics, sdc, constrained, exceptions,
  crossings) and logic (bench again, so that goals has its figure, with
  gatesim, equiv, rtl, structure, frozen, placement, macros, grid, power,
  ir, rebuilt, levels, goals, faults).
- The project's own checks of ``make signoff`` on the same final database,
  with the commands of the Makefile, one after another beside the sign-off
  groups.

The build repeats
-----------------

At 8 threads every stage gave the figures of the build of
``25_eco_route_and_signoff.rst``, which ran the tree stage onwards on
another machine:

.. list-table::
   :header-rows: 1

   * - stage (end time)
     - this build
     - earlier builds of the same RTL
   * - synthesis (11:28)
     - 135,112 logic cells, 18,677 flops, 14 macros (flat)
     - the same (``23_scan_order_and_bypass.rst``)
   * - resize (11:45)
     - setup +18.8 ps at SS (flow's view)
     - the same (``23_scan_order_and_bypass.rst``)
   * - tree (11:56)
     - 923 hold buffers; setup +8.7 ps, hold +11.0 ps at SS, +9.9 ps at FF
     - the same (``25_eco_route_and_signoff.rst``)
   * - global route (12:42)
     - 0 overflow; 382 hold buffers; setup -4.3 ps, hold +15.8 ps at SS,
       +6.8 ps at FF
     - the same
   * - detailed route, two passes (13:35)
     - 80,903 and 33,321 violations in the router's count; 28,027 markers
     - the same
   * - ECO functional round (14:40)
     - 78,697 and 25,956 in the router's count; 24,105 markers
     - the same, in the round that was cut off for memory there

The ECO's functional round
--------------------------

.. code-block:: text

   eco (func): before
   ss: setup WNS -63.8 ps, TNS -7434.0 ps; hold WNS -2.7 ps, TNS -2.7 ps
   ff: setup WNS 148.6 ps, TNS 0.0 ps; hold WNS -9.3 ps, TNS -129.1 ps
   [INFO RSZ-0034] Found 1606 slew violations.
   [INFO RSZ-0038] Inserted 1565 buffers in 1268 nets.
   [INFO RSZ-0094] Found 426 endpoints with setup violations.
       final |  0 |  543 |  4 |  0 |  22 | +0.0% |  0.027 | 0.0 | 0.0 | 0 | u_exchange.steer_reg\[0\]\[14\]_reg/D
   [INFO RSZ-0032] Inserted 336 hold buffers.
   eco: 1905 cells added, 11369 nets to route again
   [INFO GRT-0014] Routed nets: 11369
   [INFO DRT-0199]   Number of violations = 78697.
   [INFO DRT-0199]   Number of violations = 25956.
   eco: 24105 DRC markers after detailed routing
   eco (func): after
   ss: setup WNS -64.4 ps, TNS -5495.7 ps; hold WNS 10.1 ps, TNS 0.0 ps
   ff: setup WNS 143.0 ps, TNS 0.0 ps; hold WNS -7.4 ps, TNS -7.4 ps

With every signal wire removed before the router, DRT-1231 did not come
back. The repair reached +0.03 ps of setup in its own view and the routed
result was -64.4 ps, no better than before it; total negative slack fell by
a quarter and SS hold was met. The log says why the repair's view was too
kind:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The ECO reads the routed SPEF and nothing else, so every net that
repair_design and repair_timing create or split has no parasitics but the
wire-load model, which has no wire on this platform. A probe (a copy of the
stage's script up to its placement check, with ``estimate_parasitics
-placement`` ahead of the SPEF, 4 threads, on the same routed database)
gave the changed nets placement estimates and no EST-0027, and its repair
still reached setup 0.0 ps and hold +10.0 ps at SS and FF in its own view
(1,532 slew buffers, 347 cells resized and 11 buffers for setup, 322 hold
buffers). So the missing wires were not what held the repair back in its
view, and the probe does not show whether its edits would survive new
routes; it was not routed. What is known is that the detailed routes lose
about 60 ps against the global route's estimate in the route stage
(-4.3 ps to -63.8 ps) and again after the ECO (its +0.03 ps to -64.4 ps),
while the router leaves some 25,000 markers after two passes; the paths
that sign-off names below show where.

The ECO's test round
--------------------

The test round reads the capture SDC with ``scan_en`` free:

.. code-block:: text

   eco (test): before
   ss: setup WNS 3027.3 ps, TNS 0.0 ps; hold WNS -71.6 ps, TNS -2905.1 ps
   ff: setup WNS 4279.3 ps, TNS 0.0 ps; hold WNS -57.3 ps, TNS -1781.1 ps
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 190 hold buffers.
   eco: 197 cells added, 572 nets to route again
   [INFO DRT-0199]   Number of violations = 78742.
   [INFO DRT-0199]   Number of violations = 26069.
   eco: 24076 DRC markers after detailed routing
   eco (test): after
   ss: setup WNS 2933.0 ps, TNS 0.0 ps; hold WNS 8.6 ps, TNS 0.0 ps
   ff: setup WNS 4231.8 ps, TNS 0.0 ps; hold WNS 9.4 ps, TNS 0.0 ps

The final stage (fill, netlists, DEF, GDS) ended at 15:46.

Sign-off of the final database
------------------------------

The function group, on the RTL and benches (while the ECO ran):

.. code-block:: text

   PASS  lock, design, size, bench (15 of 15), coverage
   OPEN  mutants      24 of 30 caught (85% needed), the same six survivors
   figures: bench_symbol_cycles=18736 synth_cells=1.4597e+05

The logic group on the final database (the bench ran again, so that goals
has its figure):

.. code-block:: text

   PASS  bench (15 of 15), structure, placement, macros, goals
   FAIL  equiv, rtl, gatesim, grid, power, ir: each only because nothing
         fails under its pending row any more
   N/A   frozen, rebuilt, levels, faults
   figures: bench_symbol_cycles=18736 die_area_um2=98549 core_area_um2=95801
            cell_area_um2=24395 power_mw=129.35

So the final netlist is proved equal to the synthesized one (scan held
off), the rtl check finds no differing register (29 of 58,933 compare
points rest on 20,000 random cycles, as on the global-routed database), and
every run of the gate-level bench passes from every start; the scan-order
fix of c35b92d and the bypass buffers' supplies hold on a final database.
Power on the bench workload at TT is 129.4 mW (79.4 mW of it the SRAMs'
Liberty figures, 17.8 mW the clock network), and the static IR drop with
ideal supplies on the M9 pins is 0.77% on VDD (5.4 mV at ``sram_clock_3``)
and 0.85% on VSS (5.97 mV at ``sram_clock_2``), against 3%. Those six
pending rows are removed.

LVS traced 1,819 shorts (2,135 on the route of 667fe73 without the ECO)
and no open.

The timing and layout groups:

.. code-block:: text

   PASS  crossings, parasitics, corners, exceptions, constrained,
         clocks (18 of 18), sdc (32 of 32)
   OPEN  slack        68 of 69 items passed
     fail setup/func/SS: -0.068683 ns (at least 0), u_pilot_extract.sym_phase[0]_reg/QN
          to u_pilot_extract.u_equalizer.grid_wdata[0][226]_reg/D; 360 of 39652 endpoints
          miss, by 5.166 ns in all
   OPEN  electrical   10 of 19 items passed
     fail slew/func/SS: 247 pins over; worst _202589_/B 0.2512 ns (at most 0.16)
     fail slew/func/TT: 12 pins over; slew/func/FF: 3 pins over (the same in shift and capture)
   OPEN  routing      4 of 39 items passed; 0 of 193906 signal nets open
   OPEN  drc          3 of 17 items passed
   OPEN  lvs          6 of 7 items passed (1819 shorts)
   N/A   antenna      the kit has no antenna rules
   figures: period_ns=1 setup_slack_ns=-0.068683 hold_slack_ns=0.008709
            timed_endpoints=1.1944e+05 exceptions=8 wire_length_um=2.3012e+06

Every hold and removal item passes in every mode and corner (worst hold
+8.7 ps): the test
round took shift and capture hold from -43.9 ps at SS and the removal miss
of ``rst_core_n`` to met, and func hold at FF from -7.0 ps to met. Setup is
the one slack miss, -68.7 ps against -46.5 ps without the ECO, on more
endpoints (360 against 220). The worst path runs from the pilot
extractor's ``sym_phase[0]`` to the equalizer's grid write data: after
the flop and three cells it crosses about 480 ps of buffered wire, eleven
repair buffers in series (``wire7103`` to ``wire7094``, one of them,
``wire41940``, driving 22.7 fF at 154 ps of slew), and the launch clock,
through ``u_gate_pilot`` and seven levels of ``clk_pilot``, arrives at
510.8 ps, 55 ps after the capture clock through ``u_gate_eq`` (456.3 ps).
So this path loses to the distance between the two units' registers and to
the skew between two gated branches, which the tree stage balances only
coarsely (``signoff help closing``, clock gates, trunks and fences).

The routing check counts 25,406 rule violations (end-of-line keep-out
11,999, shorts 4,553, metal spacing 4,207, end-of-line spacing 2,825, cut
spacing 1,677, cut shorts 145) and 4,340 shorts between nets, against
37,615 and 5,907 on the route of 667fe73; the deck finds 2,599 markers in
14 rules (M4.S.2 829, M4.AUX.3 619, M4.S.1 576, V4.S.1-2-3 191, M5.S.2
172), at x 286 to 300 um, y 127 to 138 um, against 3,215 in 16 rules.


The project's own checks
------------------------

With the Makefile's commands for ``make signoff``, on ``6_final.odb``:

.. code-block:: text

   check_floorplan: pass (8 scan chains of 2,333 to 2,334 flops)
   scan_shift: PASS, 8 chains
   reset_xcheck: PASS, 17 checks
   check_final: utilization 53.2% of the core with macros (24,376 um2 of
                cells, 26,605 um2 of macros), floorplan target 46% MISS;
                SLVT share 9.9% pass
   clock_report, corner ss, parasitics extracted
     clk_core: 18235 registers, insertion 479.4 to 621.7 ps (max 350) MISS
     clk_core: skew 142.3 ps (max 80) MISS
     clk_cfg: 441 registers, insertion 588.9 to 593.6 ps (max 420) MISS
     clock transition 127.7 ps at wire35379/A (max 80) MISS
   clock_report, corner ff, parasitics extracted
     clk_core: insertion 333.5 to 439.5 ps MISS, skew 106.0 ps MISS
     clk_cfg: insertion 364.1 to 368.2 ps pass
     clock transition 118.2 ps at wire35379/A MISS
     every SRAM leads its launching registers by 34.4 ps or more (min 30)

The clock transition and skew are worse than on the route of 667fe73
without the ECO (90.8 ps and 133.0 ps at SS). The worst transition is at the
input of ``wire35379``, a repair buffer fed by ``clknet_4_11__leaf_clk_loader``;
it is already in the routed database before the ECO, which holds 11 such
``wire`` buffers on clock nets, as the final one does. Which earlier repair
placed them, and why the skew grew, was not traced.

Rev B exposure at the end of this flow, against a budget of 1,500 added
cells: no endpoint with hold slack under 5 ps at SS and 2 at FF (197 at FF
without the ECO), 562 nets over 120 ps of transition at SS and 38 at FF
(1,681 and 50 without the ECO).

.. image:: images/final_1561906.png
   :alt: final layout of 99f46d9 with the flow of 1561906, one colour per unit, the ECO's router markers in red

The 24,076 markers of the test round's router lie along the middle band
between the bank rows and over the east block of multipliers and butterfly
adders, as before the ECO.


Not run or not judged
---------------------

- A routed ECO with placement estimates under the SPEF (the probe above
  stopped before routing).
- Detailed routing beyond two passes in the route stage and in each ECO
  round.
