Runs
====

One line per run that reached a stage. Setup and hold are at SS with ideal
clocks, 5% derates and the SDC's uncertainty, from ``flow/report.tcl`` or
the repair log. Area is standard-cell area without macros. Overflow and DRC
count are for global and detailed routing. Runs after the clock tree give
the flow's own view with ``scan_en`` free (``08_clock_tree_and_global_route.rst``).
The mutant runs are in ``03_mutants.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - 325e148
     - synthesis
     - -309
     -
     -
     -
     -
     - 17,599
     - ``01_trial_synthesis.rst``
   * - first placement
     - working tree between 275f66d and 0efabe3
     - resize (repair_timing, detailed placement)
     - -229
     - -166
     - not run
     -
     -
     - 20,908 after global placement
     - ``02_first_placement.rst``
   * - registered boundaries
     - working tree of 03e7cf8 (130,510 logic cells at 03e7cf8)
     - resize with a second repair round
     - -81
     - -1.9
     - +34
     -
     -
     - 21,712
     - ``04_registered_boundaries.rst``
   * - committed placement
     - 03e7cf8
     - resize with a second repair round
     - -43.7
     - -1.06
     - +29.3
     -
     -
     - 21,554
     - ``05_committed_placement.rst``
   * - loader acceptance
     - loader of ef498d6, other files of 0b69c1a
     - resize with a second repair round
     - -9.0
     - -0.015
     -
     -
     -
     -
     - ``06_loader_acceptance.rst``
   * - RTL freeze placement
     - ef498d6
     - resize with a second repair round
     - +16.2
     - 0
     - +33.0
     -
     -
     - 22,255
     - ``07_rtl_freeze.rst``
   * - clock tree, trial netlist
     - 03e7cf8
     - clock tree and repair
     - -13.8
     - -0.017
     - -128.9 (SS), -190.7 (FF)
     -
     -
     -
     - ``08_clock_tree_and_global_route.rst``
   * - clock tree, frozen RTL
     - ef498d6
     - global route
     - -112.7
     - -14.5
     - -97.4 (SS), -175.5 (FF)
     - 0
     -
     -
     - ``08_clock_tree_and_global_route.rst``
   * - global route, trial netlist
     - 03e7cf8
     - global route with repair and antennas
     - -18.7
     - -0.045
     - +10.4 (SS), +8.9 (FF)
     - 0
     -
     -
     - ``08_clock_tree_and_global_route.rst``
   * - clock tree rework, frozen RTL
     - ef498d6 (flow of f6c3dc0)
     - clock tree and repair
     - -19.2
     - -0.65
     - -93.2 (SS), -42.4 (FF alone)
     -
     -
     - 24,111
     - ``09_clock_tree_rework.rst``
   * - global route, frozen RTL
     - ef498d6 (flow of d87581c)
     - global route with repair and antennas
     - -41.3
     - -0.39
     - +9.7 (SS), +9.1 (FF)
     - 0
     -
     - 24,446
     - ``10_global_route.rst``
   * - detailed route, variant without repair at global route
     - ef498d6 (flow of d87581c, repair section left out)
     - detailed route, stopped in its second pass
     -
     -
     -
     - 0
     - 92,924 after the first pass
     -
     - ``11_detailed_route_attempt.rst``
   * - detailed route, frozen RTL
     - ef498d6 (flow of d87581c)
     - detailed route, stopped in its third pass by the end of the session
     -
     -
     -
     - 0
     - 44,724 after the second pass
     -
     - ``11_detailed_route_attempt.rst``
   * - detailed route, 64 passes allowed
     - ef498d6 (flow of d87581c)
     - detailed route, stopped in its eighth pass as not converging
     -
     -
     -
     - 0
     - 16,445 after the seventh pass
     -
     - ``12_detailed_route_passes.rst``
   * - first full sign-off
     - ef498d6 (flow of 55e7d6d, route of cd01231 with DROUTE_END_ITER=1)
     - GDS, sign-off run
     -
     -
     -
     - 0
     - 34,736 markers after two passes
     -
     - ``13_first_signoff.rst``
   * - complete sign-off of the first routed database
     - ef498d6 (database of 55e7d6d, sign-off configuration of a33c317)
     - sign-off run, every check
     - -99.8
     - -15.91
     - -43.8 (FF, test modes)
     - 0
     - 42,969 rule violations, 9,334 shorts
     - 24,125
     - ``15_complete_signoff.rst``
   * - synthesis keeps array words
     - ef498d6 (flow of fab3d7a)
     - clock tree; rtl check on its database
     -
     -
     -
     -
     -
     -
     - ``14_register_names.rst``
   * - 60 um west column
     - ef498d6 (flow of fab3d7a and ec78e73)
     - global route, stopped in its repair; first router pass stopped at 30%
     - -91.2 (resize), -30.8 (tree), -400 (global route, before repair)
     - -0.61 (resize)
     - +33.8 (resize)
     - 0
     - 30,054 at 30% of the first pass
     - 22,280 (resize)
     - ``16_west_pins.rst``
   * - pins 0.4 um apart, 30 um west column
     - ef498d6 (flow of 2b19891)
     - clock tree; global route without repair and the first router pass, outside the flow
     - -42.4 (resize), -25.0 (tree)
     - -0.18 (resize), -2.33 (tree)
     - +10.2 (SS), +3.6 (FF), flow's view after the tree
     - 0
     - 94,203 after the first pass
     - 22,522 (resize, taps included)
     - ``16_west_pins.rst``
   * - legalization padded one site, on the tree of 2b19891
     - ef498d6 (flow of 2b19891)
     - clock tree; padded legalization, global route without repair and the first router pass to 30%, outside the flow
     - -84.3 (tree, SS only)
     -
     -
     - 0
     - 30,295 at 30% of the first pass
     -
     - ``17_padding_and_layers.rst``
   * - global route 0.45 on M2, 0.3 on M3, on the tree of 2b19891
     - ef498d6 (flow of 2b19891)
     - clock tree; global route without repair and the first router pass to 50%, outside the flow
     -
     -
     -
     - 0
     - 21,748 at 30%, 36,206 at 50% of the first pass
     -
     - ``17_padding_and_layers.rst``
   * - cells padded in placement
     - 8154bf0 (flow of 38e7124)
     - resize
     - +1.0 (resize)
     - 0
     -
     -
     -
     - 22,428 (resize, taps included)
     - ``17_padding_and_layers.rst``
   * - cells padded in placement
     - d6d8c45 (flow of fcc5fdd)
     - resize
     - -54.7 (resize)
     - -0.05
     -
     -
     -
     - 22,566 (resize, taps included)
     - ``17_padding_and_layers.rst``
   * - density cap from the west core edge to the macros' east edge
     - d6d8c45 (flow of af3fde3)
     - resize; global route without repair and without clock nets, outside the flow
     - -2.7 (resize)
     - -0.01 (resize)
     - +31.8 (resize, SS)
     - 0 after 6 extra rounds
     -
     - 22,661 (resize)
     - ``18_west_congestion.rst``
   * - register names kept through synthesis
     - d6d8c45 (flow of 519b7f1)
     - synthesis; rtl check on its unplaced database
     -
     -
     -
     -
     -
     -
     - ``19_register_names_kept.rst``
   * - clock tree alone, divider's mux held, SRAM leads of 85 ps
     - d6d8c45 (flow of a7f18a9)
     - clock tree without repair, outside the flow
     -
     -
     -
     -
     -
     -
     - ``20_clock_divider_and_leads.rst``
   * - rebuild of d6d8c45 to global route
     - d6d8c45 (flow of ba03af0)
     - global route with repair
     - -300.6 (flow's view)
     - -20.0
     - +11.9 (SS), +9.1 (FF)
     - 0
     -
     - 51,129 (with macros)
     - ``21_rebuild_to_detailed_route.rst``
   * - same, two router passes
     - d6d8c45 (flow of ba03af0)
     - detailed route
     -
     -
     -
     - 0
     - 28,874 (35,122 in the router's count)
     -
     - ``21_rebuild_to_detailed_route.rst``
   * - full flow with kept register names, the macro-span density cap and the clock-tree changes
     - d6d8c45 (flow of e905cd2)
     - resize
     - +20.0 (resize)
     - 0
     - +29.0 (resize, SS)
     -
     -
     - 22,769 (resize, taps included)
     - ``22_current_flow_to_clock_tree.rst``
   * - same, clock tree with repair
     - d6d8c45 (flow of e905cd2)
     - clock tree
     - -28.6 (flow's view)
     - -0.04
     - +18.5 (SS), +9.9 (FF)
     -
     -
     - 51,283 (with macros)
     - ``22_current_flow_to_clock_tree.rst``
   * - scan chains reordered by clock net, bypass delay, constant enables
     - 99f46d9 (flow of 667fe73)
     - clock tree with repair
     - +8.7 (flow's view)
     - 0
     - +11.0 (SS), +9.9 (FF)
     -
     -
     - 50,929 (with macros)
     - ``23_scan_order_and_bypass.rst``
   * - same, global route with repair and two router passes
     - 99f46d9 (flow of 667fe73)
     - detailed route
     - +8.3 (global route, flow's view)
     - 0
     - +17.3 (SS), +9.7 (FF)
     - 0
     - 27,642 (32,426 in the router's count)
     - 51,131 (with macros)
     - ``23_scan_order_and_bypass.rst``
   * - placement density 0.50 (experiment, branch exp-density)
     - 99f46d9 (flow of 667fe73 with density 0.50)
     - detailed route, one pass
     - -20.8 (global route, flow's view)
     - -0.03
     - +14.5 (SS), +9.7 (FF)
     - 0
     - 46,877 after one pass (69,854 in the router's count)
     - 51,531 (with macros)
     - ``24_placement_density.rst``
   * - sign-off of the two-pass route of 667fe73 without the ECO (split runs)
     - 99f46d9 (flow of 667fe73)
     - final database and GDS, every sign-off check
     - -46.5 (sign-off, func at SS)
     - -2.3
     - -7.0 (func, FF); -43.9 (shift and capture, SS)
     - 0
     - 37,615 rule violations, 5,907 shorts; 3,215 deck markers
     - 24,205 (cells in the final database)
     - ``25_eco_route_and_signoff.rst``
   * - clean rebuild with the ECO on a new machine, sign-off of its final database (split runs)
     - 99f46d9 (flow of 1561906, tree of 6766c74)
     - final database and GDS, every sign-off check
     - -68.7 (sign-off, func at SS)
     - -5.2
     - +8.7 (every mode and corner)
     - 0
     - 25,406 rule violations, 4,340 shorts; 2,599 deck markers
     - 24,395 (cells in the final database)
     - ``26_clean_rebuild_with_eco.rst``
   * - clean rebuild on another machine (commit c5d1af8), own checks and size, slack and electrical
     - 99f46d9 (flow of 1561906, tree of 6766c74)
     - final database and GDS (final stage by hand)
     - -68.7 (sign-off, func at SS)
     - -5.2
     - +8.6 (SS), +9.4 (FF), ECO test round
     - 0
     - 24,076 markers after the ECO's test round
     - 24,376 (cells, check_final)
     - ``27_rc_correlation.rst``
   * - wire figures fitted to the extraction (trial, 6 threads)
     - 99f46d9 (flow of aba9251)
     - global route
     - -8.5 (flow's view, fitted figures); -64.9 with a new global route
     - -0.015; -0.65
     - +10.1 (SS), +9.8 (FF)
     - 0
     - not routed
     - 51,462 (with macros)
     - ``27_rc_correlation.rst``
   * - floorplan by data flow, to global route (6 threads)
     - 99f46d9 (flow of 5404046)
     - global route
     - -114.7 (after the stage's setup repair; -1,074.9 after the first global route)
     - -5.7
     - not repaired (-231.6 at a port path)
     - 0
     - not routed
     - 50,598 (tree stage)
     - ``28_dataflow_floorplan.rst``
   * - designed clock tree, first cut's floorplan, tree only (4 threads)
     - 99f46d9 (flows of 465f123 and 3c54f9a)
     - clock tree
     -
     -
     -
     -
     -
     -
     - ``31_clock_tree_trunk.rst``, ``32_clock_tree_fishbone.rst``
   * - designed clock tree on the floorplan by data flow, whole tree stage (4 threads)
     - 99f46d9 (flow of e183fcb)
     - clock tree
     - -2.2 (flow's view)
     - -0.002
     - +9.1
     -
     -
     - 50,676
     - ``33_clock_tree_stage.rst``
   * - mutant survivors judged again, two arguments proved (mutants check, 3 threads)
     - 99f46d9
     - RTL only
     -
     -
     -
     -
     -
     -
     - ``34_mutants.rst``
   * - rev B ECO on rev A's final database (flow of c5d1af8)
     - 99f46d9
     - rev B ECO, global route of the 4,028 changed nets (detailed route stopped at 19.1 GB)
     - -45.0 (changed nets on placement estimates)
     - -2.57
     - -35.7 (SS), -5.2 (FF), rev B's 10 ps
     -
     - not routed
     - 24,531 (cells, sign-off)
     - ``29_revb_eco.rst``
   * - hand-off views of rev A, three corners and three modes
     - 99f46d9 (final database of run 27, views of flow/views.mk)
     - hand-off views, checked
     -
     -
     - -1.5 at the sample pins, +10.4 behind the assumed driver (FF)
     -
     -
     -
     - ``30_views.rst``
   * - hand-off views of rev B, three corners and three modes
     - 99f46d9 (rev B database of run 29, changed nets globally routed)
     - hand-off views, checked with rev A's
     -
     -
     - -7.7 at the sample pins (FF)
     -
     -
     -
     - ``30_views.rst``
   * - west pockets kept free and the designed tree, to global route (6 threads)
     - 99f46d9 (flow of db5eeb6 and 73336c6)
     - global route, not converged
     - -30.1 (tree stage)
     - -0.25
     - +1.9 (tree stage)
     - overflow rounds still running (32 of 50)
     - not routed
     - 50,816 (tree stage)
     - ``35_pockets_and_tree_to_global_route.rst``
   * - global route probes and the tree alone on run 35's tree stage
     - 99f46d9 (flow of 23217fd, then the tree changes of this record)
     - global route (probes, 4 to 6 rounds), tree alone
     - -102.7 (M2 at 0.3, before repair)
     - -5.36
     -
     - 2,610 (flow's settings), 1,131 (M2 at 0.3)
     - not routed
     -
     - ``36_hub_congestion_and_tree_transition.rst``
   * - tree stage and global route with the changes of run 36, on run 35's placement and placed again after repair
     - 99f46d9 (flow of d6bf990, then 6e96574)
     - global route with repair and antennas (placed again)
     - -13.8 (global route stage)
     - -0.02
     - +22.8 (SS), +9.2 (FF)
     - 0 (about 38 rounds; placed again, 10 rounds)
     - not routed in this record
     - 52,068 (global route stage)
     - ``37_tree_stage_and_global_route.rst``
   * - first detailed route of the floorplan by data flow (14 threads)
     - 99f46d9 (flow of 6e96574)
     - detailed route, 12 passes (pass cap)
     - -13.8 (global route stage)
     - -0.02
     - +9.2 (FF, global route stage)
     - 0
     - 404 (8,511 after 4 passes)
     - 52,068 (global route stage)
     - ``38_first_detailed_route_of_the_dataflow_floorplan.rst``
   * - rebuild of the mended RTL from an empty build (14 threads), stopped in the detailed route by the session's end
     - 08be229 (flow of 0f1c2f4)
     - global route with repair and antennas
     - -76.4 (global route stage; -159.2 after the tree)
     - -0.62
     - +10.6 (SS), +9.5 (FF)
     - 0
     - 90,220 after the first router pass
     - 52,319 (global route stage)
     - ``39_mended_rtl_rebuild.rst``
   * - detailed route of the mended RTL on run 39's global route stage (14 threads, no pass cap), stopped as not converging
     - 08be229 (flow of 0f1c2f4)
     - detailed route, 8 passes (stopped in the ninth)
     - -76.4 (global route stage)
     - -0.62
     - +10.6 (SS), +9.5 (FF), global route stage
     - 0
     - 13,907 after 8 passes (run 38: 2,126 after 8); markers fill the hub's band between the bank groups
     - 52,319 (global route stage)
     - ``40_mended_rtl_detailed_route.rst``
   * - core reset stage at the centre of its gates, fitted wire figures in resize, and (B) the hub capped at 38% in the placement after repair; two builds from run 39's stitched placement (7 threads each), A stopped in global route with overflow, B's detailed route started (14 threads)
     - 08be229 (flow of 101cd54)
     - global route with repair and antennas (B); detailed route under way
     - -58.2 (B, global route stage; -87.2 after the tree in A, -124.0 in B)
     - -0.11
     - +9.9 (SS), +9.1 (FF), global route stage
     - 0 (B); A still overflowing after 22 extra rounds
     - see the record
     - 54,205 (B, global route stage)
     - ``41_reset_stage_and_hub_cap.rst``
   * - detailed route of B's global route stage (14 threads), no pass cap, stopped in pass 14 to save a database within the session; then again with a cap of 7 passes
     - 08be229 (flow of 101cd54)
     - detailed route, 14 passes (stopped in pass 14); then 8 passes with the cap, database saved
     - -58.2 (global route stage)
     - -0.11
     - +9.9 (SS), +9.1 (FF), global route stage
     - 0
     - 848 after 14 passes (run 38: 404 after 12); 4,195 markers in the saved database, in the band east of the hub
     - 54,205 (global route stage)
     - ``42_detailed_route_of_the_hub_cap.rst``
   * - rebuild of the flow of 101cd54 from an empty build on a new machine, to the global route stage (synthesis to stitching at 14 threads, then 7), the same figures as runs 39 and 41 (B) at every stage; capped route (8 passes, 14 threads) as in run 42; then the ECO with unbounded routers. Beside it, C (branch band-cap, f6b065d): one cap of 75% over the whole middle band in resize, judged at global route and not taken further
     - 08be229 (flow of 101cd54; C: f6b065d)
     - route stage, 8 passes (database saved); ECO functional round under way, 9 router violations after 35 passes
     - -58.2 (global route stage; C: -47.4)
     - -0.11 (C: -0.31)
     - +9.9 (SS), +9.1 (FF), global route stage (C: +7.0, +9.5)
     - 0 (C: 0 after 25 extra rounds)
     - 4,195 markers after the route stage's 8 passes
     - 54,205 (global route stage; C: 54,164)
     - ``43_rebuild_to_global_route.rst``
