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
  directory, started at 11:24.
- ``signoff run signoff/pincer_fft.toml --only X -j 4 --out
  build/signoff/G --record`` in four groups: function (lock, design, size,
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

The test round was in its detailed routing when this part of the record
was written:

.. code-block:: text

   eco (test): before
   ss: setup WNS 3027.3 ps, TNS 0.0 ps; hold WNS -71.6 ps, TNS -2905.1 ps
   ff: setup WNS 4279.3 ps, TNS 0.0 ps; hold WNS -57.3 ps, TNS -1781.1 ps
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 190 hold buffers.
   eco: 197 cells added, 572 nets to route again


Sign-off of the final database
------------------------------

The function group, on the RTL and benches (while the ECO ran):

.. code-block:: text

   PASS  lock, design, size, bench (15 of 15), coverage
   OPEN  mutants      24 of 30 caught (85% needed), the same six survivors
   figures: bench_symbol_cycles=18736 synth_cells=1.4597e+05

The other groups wait for the final database.

The project's own checks
------------------------

They wait for the final database.

Not run or not judged
---------------------

- A routed ECO with placement estimates under the SPEF (the probe above
  stopped before routing).
- Detailed routing beyond two passes in the route stage and in each ECO
  round.
