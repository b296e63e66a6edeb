Detailed routing, pass by pass
==============================

``make NUM_THREADS=14 route`` ran ``flow/droute.tcl`` (64 passes allowed)
on the database of ``10_global_route.rst`` (frozen RTL ef498d6, flow of
commit d87581c; the route stage's inputs were unchanged up to commit
2a064df). It repeated the earlier run's first two passes to the
violation, as a run at a fixed thread count should, and was stopped in
its eighth pass because it was no longer converging.

The router's own lines::

   [INFO DRT-0267] cpu time = 02:02:40, elapsed time = 00:10:19, memory = 3375.80 (MB), peak = 3591.53 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 93475.
   [INFO DRT-0267] cpu time = 06:56:04, elapsed time = 00:34:31, memory = 22127.10 (MB), peak = 24168.88 (MB)
   [INFO DRT-0199]   Number of violations = 44724.
   [INFO DRT-0267] cpu time = 07:27:45, elapsed time = 00:37:46, memory = 22513.75 (MB), peak = 25325.86 (MB)
   [INFO DRT-0199]   Number of violations = 43922.
   [INFO DRT-0267] cpu time = 05:44:19, elapsed time = 00:27:50, memory = 22155.82 (MB), peak = 25325.86 (MB)
   [INFO DRT-0199]   Number of violations = 22191.
   [INFO DRT-0267] cpu time = 03:48:48, elapsed time = 00:19:53, memory = 22173.32 (MB), peak = 25460.96 (MB)
   [INFO DRT-0199]   Number of violations = 19151.
   [INFO DRT-0267] cpu time = 02:02:10, elapsed time = 00:15:03, memory = 21919.92 (MB), peak = 25460.96 (MB)
   [INFO DRT-0199]   Number of violations = 17280.
   [INFO DRT-0267] cpu time = 01:34:16, elapsed time = 00:13:10, memory = 21856.05 (MB), peak = 25460.96 (MB)
   [INFO DRT-0199]   Number of violations = 16445.
   [INFO DRT-0267] cpu time = 01:26:52, elapsed time = 00:12:25, memory = 21856.05 (MB), peak = 25460.96 (MB)

Violations after pass 6 (the seventh), by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    593      0    385      0     52      0     25      0
   EOL                  0    458      0    543      0    335      0    165      0     35      0      8
   Metal Spacing       79    387      0    687      0    162      0    139      0     37      0      8
   Short                0   2022    178   1472     31   1088     45    318     13    166      6     11
   eolKeepOut           0   1770      0   1857      0   2254      0    843      0    245      0     27

Diagnosis
---------

* After the fourth pass each pass took off only 5 to 14% of what was
  left (19,151, 17,280, 16,445), at 12 to 15 minutes a pass. At that
  rate the 64 passes would end after many hours with thousands of
  violations still there, so the run was stopped.
* The violations are spread over M2 to M5 in the same proportions as
  after the first pass (shorts and end-of-line keep-outs first), not
  gathered on one layer or one rule. Where they lie was read from the
  router's report of the shortened run of ``13_first_signoff.rst``
  (34,736 markers after two passes, counted in 20 um squares from
  ``build/pnr/reports/route_drc.rpt``): they are gathered in place, not
  spread. 18,602 (54%) lie in the westmost 40 um of the core, the loader
  and the exchange beside the mouths of bank 0 and bank 4, and 10,609 in
  the two squares at x 20 to 40 um, y 140 to 180 um alone, where the
  middle band meets the north row's first channel. By height, 18,819 lie
  between y 140 and 180 um and 6,019 between y 80 and 100 um, the two
  edges of the middle band, where the banks' 128-bit buses leave their
  channels. The eastern half (multipliers, equalizer) has few.

  .. image:: images/route_cd01231.png

  The layout picture draws each marker at least 3 um wide, so the red
  areas look larger than the markers are.
* The block has 2.7 times the planned logic cells (135,446 against about
  50,000) in the planned outline at 46% utilization of the core with its
  macros, and 53% after the tree and repair. The likely remedies are a
  smaller netlist or a larger core; neither is a change of the router's
  settings. The local cause is the west end of the middle band: the
  exchange's cells crowd the mouths of the first channels and the west
  column, which is 30 um wide for the loader and the sample registers.
  A wider west column, a lower density cap there, or the exchange's
  per-bank logic placed along its own channel are the changes that the
  map points to.

Change
------

``flow/droute.tcl`` takes ``DROUTE_END_ITER`` from the environment, and
``make route DROUTE_END_ITER=N`` passes it; the setting is part of the
route stage's hash (commit cd01231). The flow's default is still 64
passes. The first full sign-off (``13_first_signoff.rst``) runs on a
database routed with ``DROUTE_END_ITER=1``, so that the sign-off can list
every other miss while routing is still open.
