# Pincer-FFT

Pincer-FFT is the FFT and channel-equalizer partition of an eight-tuner
DVB-T/T2 demodulator. It loads one OFDM symbol of one channel at a time,
transforms it in place with a 2K, 4K or 8K point radix-2^3
decimation-in-time FFT built on an 8x8 register cache and eight single-port
sample banks, finds the integer bin offset from the continual pilots,
refreshes the channel's estimate grid from the scattered pilots, and sends
every data cell equalized, with its channel state. It is one flat block on
ASAP7 at 1.0 GHz with 14 SRAM macros.

![final layout of the RTL of 99f46d9 with the flow of 1561906 after the ECO, one colour per unit, router markers in red](runs/images/final_1561906.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the unit interfaces in `doc/units.rst`, the review
of the plan in `doc/design_review.rst` and the hand-off views in
`doc/integration.rst`. Runs are recorded in `runs/`.

## Status

The design is not signed off. The RTL is frozen at commit ef498d6
(`runs/07_rtl_freeze.rst`); a later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The frozen RTL
reached GDS with the flow of commit 55e7d6d (`runs/13_first_signoff.rst`),
on a detailed route stopped after two passes (`make route
DROUTE_END_ITER=1`, 34,736 router markers), and the complete sign-off run
on that database is in `runs/15_complete_signoff.rst` and in
`runs/signoff.csv`, which `signoff run --record` wrote: SIGNOFF FAIL with
20 checks passed (among them bench, coverage, gate-level bench, equiv,
crossings, placement, grid, power, IR drop, parasitics, corners, sdc,
constrained, exceptions and macros), mutants, rtl, drc, lvs, slack and
electrical open, and routing and clocks failed. Every miss is listed in
`signoff/pending` with its figure.

The RTL has changed three times since the freeze, each time for a reason
named in its commit: `axi_phase` is taken by a port register ahead of the
divider's flop (8154bf0, for the clocks check's port skew), the loader's
bit count leaves out the write issued with a first beat (d6d8c45, for a
failing bench step), and lanes 0 and 1 of the loader's write enables and
the pilot extractor's read enables are constants rather than registers
that synthesis tied to 1 (99f46d9, for the rtl check; on the synthesized
netlist of that RTL the rtl check now passes, `runs/23_scan_order_and_bypass.rst`). The bench has three new steps
(`runs/03_mutants.rst`). Since the port register, `clk_cfg` follows
`axi_phase` only from the third `clk_core` edge, which the interface now
states; the bench judged it from the first, and the gate-level bench failed
22 of its 24 items at start-up until the bench counted `clk_cfg` from the
third edge (351f4cc).

The RTL of d6d8c45 was rebuilt with the flow of ba03af0 to two router
passes (`runs/21_rebuild_to_detailed_route.rst`): 28,874 markers after two
passes against 34,736 on the frozen RTL, still gathered at the west end of
the middle band. That flow has the changes of `runs/14_register_names.rst`
to `runs/17_padding_and_layers.rst`: synthesis keeps each unpacked array's
words, repair buffers the test_mode net, the pin placer keeps pins 0.4 um
apart, cells are padded in placement, the global route takes more capacity
off M2 and M3, and the ECO stage runs a second, test-mode hold round ahead
of `final`. The flow then changed again: synthesis
keeps every flop's RTL name (`runs/19_register_names_kept.rst`, the rtl
check from 2,736 to 83 differing registers on unplaced databases), and the
clock tree holds the divider's mux beside its flop, leads every SRAM by 47
to 75 ps at FF and repairs hold with the same clk_cfg exception as global
route (`runs/20_clock_divider_and_leads.rst`), and one placement density cap
of 45% spans the core from the west edge to the macros' east edge, which
took the west end's crowding out of the global route at no cost in placed
setup (`runs/18_west_congestion.rst`). With all of them, the flow of e905cd2
reached the clock tree with setup at +20.0 ps after resize and -28.6 ps
after the tree in the flow's view (`runs/22_current_flow_to_clock_tree.rst`).
The clock-tree stage's 5,600 hold buffers came from scan chains whose
neighbours hang on different clock leaves and from 55 ps of hold
uncertainty that covered clk_cfg's early clock in the test modes. The
tree stage now reorders each chain by clock net and delays the divider
mux's bypass input by as much as the divider, and the RTL of 99f46d9 with
the flow of 667fe73 needed 922 hold buffers there, with setup at +8.7 ps
in the flow's view (`runs/23_scan_order_and_bypass.rst`). That build, the
latest, went through global routing (no overflow, setup +8.3 ps after
repair) to two router passes (27,642 markers, now in the band east of the
west column and in the east block). Its routed database, without the ECO,
was taken to GDS and through every check of sign-off in split runs
(`runs/25_eco_route_and_signoff.rst`): setup -46.5 ps at SS (-99.8 ps on
55e7d6d), 37,615 routing violations and 5,907 shorts, and the clocks check
now passes. Equiv, rtl, gate-level bench, power and IR drop failed there
from a fault of the tree stage's scan reorder, which had moved a repair
buffer with its functional loads onto a chain's new last flop (21
registers); c35b92d fixes it and ties the bypass buffers' supplies, which
the grid check found loose. The build was restarted from the clock tree
with that flow: global route without overflow and -4.3 ps of setup after
repair, two router passes with 28,027 markers (picture above), and equiv,
rtl and the gate-level bench pass on its global-routed database. The ECO's
incremental global route is replaced by a plain
global route of the touched nets (29 s); its detailed routing has not yet
finished on a routed database. The whole build was then made again from
the committed files on a new machine into an empty `build/`
(`runs/26_clean_rebuild_with_eco.rst`): every stage repeated the earlier
figures at 8 threads, and the ECO's functional round ran to the end
(24,105 markers after two passes, setup -64.4 ps at SS against -63.8 ps
before it, hold met at SS and -7.4 ps at FF). Its repair reached
+0.03 ps of setup in its own view, which did not survive the new routes;
the detailed routes lose about 60 ps against the global route's estimate
in the route stage as well. The test round then
repaired test-mode hold, and the final database of that build went through
every check of sign-off in split runs with `--record`: equiv, rtl, the
gate-level bench, grid, power (129.4 mW) and IR drop (0.85%) now pass on a
final netlist, as do clocks, sdc, constrained, exceptions, crossings,
corners, parasitics, structure, placement and macros; every hold and
removal item passes (worst +8.7 ps); setup misses by 68.7 ps at SS (360
endpoints), slew by 91 ps on 247 pins at SS, and routing (25,406
violations, 4,340 shorts), drc (2,599 markers) and lvs (1,819 shorts) stay
open on the unfinished route; mutants stay at 24 of 30. The figures of the
status table and the open list below come from the commits they name; the
last commit whose figures this README carries is 6766c74 (its build and
sign-off are in `runs/26_clean_rebuild_with_eco.rst`).
Each figure below names the run and commit that gave it; `runs/runs.rst`
lists every run.

| target | limit | measured | source |
|---|---|---|---|
| 8K symbol, first beat to last cell | 20,000 cycles | 18,736 | bench `workload`, commit ef498d6 |
| bench runs | all pass | 12 of 12; 15 of 15 items with the bench of 351f4cc, whose 12 runs also pass from all-ones and random starts | `make bench`, commit ef498d6; bench of 353c7fc with the loader of d6d8c45; `signoff run --only bench` with the bench of 351f4cc |
| line and branch coverage | 90% each | 99.0% and 98.3% | `signoff run --only coverage`, benches of 353c7fc and 351f4cc with the loader of d6d8c45 |
| mutants caught | 85% of 30, 70% of 20 | 80% (24 of 30); control set passes | `make mutants`, RTL of d6d8c45 with the benches of 353c7fc and 351f4cc, and RTL of 8154bf0 with the bench of 4bb15b6 (`runs/03_mutants.rst`) |
| synthesized logic cells | about 50,000 (plan) | 135,446; 134,348 with the synthesis of fab3d7a; 134,588 on the RTL of d6d8c45 and 135,254 with the synthesis of 519b7f1 (18,677 flops) | `make synth`, commits ef498d6 and fab3d7a; `runs/19_register_names_kept.rst` |
| placed setup WNS at SS, ideal clocks | -50 ps (placement bar) | +16.2 ps; -42.4 ps with the flow of 2b19891; +1.0 ps with cells padded (flow of 38e7124, RTL of 8154bf0) and -54.7 ps with the same flow on the RTL of d6d8c45; +20.0 ps (hold +29.0 ps, 22,769 um2, 6.2% SLVT) with the flow of e905cd2 | `runs/07_rtl_freeze.rst`, commit ef498d6; `runs/16_west_pins.rst`; `runs/17_padding_and_layers.rst`; `make timing` on the resize database of the flow of e905cd2 |
| hold WNS at SS, ideal clocks | 0 | +33.0 ps | `runs/07_rtl_freeze.rst`, commit ef498d6 |
| SLVT share | 25% of cells | 6.5% | `runs/07_rtl_freeze.rst`, commit ef498d6 |
| floorplan utilization | 46% | 45.9% | `runs/07_rtl_freeze.rst`, commit ef498d6 |
| scan chains | 8, every flop | 8 of 2,300 or 2,301 flops, shift passes on the final netlist | `scripts/scan_shift.py`, `runs/13_first_signoff.rst`, commit 55e7d6d |
| four-state reset | no unknown control output | 17 of 17 checks | `scripts/reset_xcheck.py`, commit ef498d6 |
| gate-level bench | all runs pass from every start | 12 of 12 on the synthesized and on the final netlist (24 of 24 items); on the synthesized netlist of d6d8c45, 2 of 24 items with the bench of 353c7fc and 24 of 24 with the bench of 351f4cc; on 99f46d9 with the flow of 667fe73, 12 of 24 (every run fails on the final netlist, from the scan-order fault); 24 of 24 on the global-routed database of the flow of c35b92d | sign-off run of `runs/13_first_signoff.rst`, commit 55e7d6d; `signoff run --only gatesim` on an unplaced database of the synthesis of ba03af0, whose final items repeat the synthesized netlist; `runs/25_eco_route_and_signoff.rst` |
| final netlist equal to synthesized | proved | proved (scan held off); 21 of 18,680 registers differ on 99f46d9 with the flow of 667fe73 (scan-order fault); none on the global-routed database of the flow of c35b92d | sign-off run of `runs/13_first_signoff.rst`, commit 55e7d6d; `runs/25_eco_route_and_signoff.rst` |
| clk_core insertion delay | 350 ps | 472 to 603 ps at SS, 328 to 419 ps at FF (clk_cfg's registers counted in); 457.1 to 568.1 ps at SS and 309.5 to 396.8 ps at FF on the tree alone; 462.1 to 556.6 ps at SS and 316.3 to 387.4 ps at FF on the tree alone of ef3304d; 471.0 to 604.0 ps at SS and 326.9 to 423.7 ps at FF on the final database of 99f46d9 with the flow of 667fe73, no ECO; 479.4 to 621.7 ps at SS and 333.5 to 439.5 ps at FF on the final database of 6766c74 with the ECO | `scripts/clock_report.py` on the routed database, `runs/13_first_signoff.rst`, commit 55e7d6d; `runs/20_clock_divider_and_leads.rst`, flow of a7f18a9; `runs/25_eco_route_and_signoff.rst` |
| clk_cfg insertion delay | 420 ps | 585 to 592 ps at SS, 354 to 360 ps at FF; on the tree alone with the divider's mux held, 573 to 579 ps at SS and 347 to 351 ps at FF; after the clock-tree stage of the flow of e905cd2, 563.8 to 573.8 ps at SS and 339.8 to 346.1 ps at FF; 584.5 to 589.3 ps at SS and 360.2 to 364.3 ps at FF on that final database; 588.9 to 593.6 ps at SS and 364.1 to 368.2 ps at FF on the final database of 6766c74 | same; `runs/20_clock_divider_and_leads.rst`, flow of a7f18a9; `runs/22_current_flow_to_clock_tree.rst`; `runs/25_eco_route_and_signoff.rst` |
| register skew | 80 ps | 131 ps at SS, 91 ps at FF (clk_cfg's registers counted in clk_core); on the tree alone, 111.0 ps at SS and 87.3 ps at FF; 127.0 ps at SS and 104.5 ps at FF after the clock-tree stage of the flow of e905cd2; 101.0 ps at SS and 84.8 ps at FF on the tree alone with buffers at the SRAM taps (eb0623f), and 94.5 ps at SS and 71.1 ps at FF with clock wires over 90 um buffered as well (ef3304d); 133.0 ps at SS and 96.8 ps at FF on that final database; 142.3 ps at SS and 106.0 ps at FF on the final database of 6766c74 | `runs/13_first_signoff.rst`, commit 55e7d6d; `runs/20_clock_divider_and_leads.rst`, flow of a7f18a9; `runs/22_current_flow_to_clock_tree.rst`; `runs/25_eco_route_and_signoff.rst` |
| clock transition | 80 ps | 163 ps at SS, 166 ps at FF; 136.3 ps on the tree alone; 183.9 ps after the clock-tree stage of the flow of e905cd2; 101.9 ps on the tree alone of ef3304d; 90.8 ps on that final database; 127.7 ps at SS on the final database of 6766c74 | `runs/13_first_signoff.rst`, commit 55e7d6d; `runs/20_clock_divider_and_leads.rst`, flow of a7f18a9; `runs/22_current_flow_to_clock_tree.rst`; `runs/25_eco_route_and_signoff.rst` |
| SRAM clock lead at FF | 30 ps | 36 to 90 ps, all 14 SRAMs; 47.5 to 74.6 ps on the tree alone with leads of 85 ps in the flow's view; 58.8 to 117.4 ps after the clock-tree stage of the flow of e905cd2; 33.0 ps or more on that final database; 34.4 ps or more on the final database of 6766c74 | `runs/13_first_signoff.rst`, commit 55e7d6d; `runs/20_clock_divider_and_leads.rst`, flow of a7f18a9; `runs/22_current_flow_to_clock_tree.rst`; `runs/25_eco_route_and_signoff.rst` |
| hold WNS after the tree | 0 | -93 ps at SS (flow's view); -42 ps at FF with FF alone; +18.5 ps at SS and +9.9 ps at FF in the flow's view with the flow of e905cd2, after 5,600 hold buffers; +11.0 ps at SS and +9.9 ps at FF with the flow of 667fe73 after 922 hold buffers (functional mode +5.6 ps at FF alone; capture mode -22.3 ps at FF on AXI inputs, left to the ECO's test round) | `runs/13_first_signoff.rst`, commit 55e7d6d; `runs/22_current_flow_to_clock_tree.rst`; `runs/23_scan_order_and_bypass.rst` |
| timing after global routing and repair | setup 0, hold 0 | setup -41.3 ps at SS, hold +9.7 ps at SS and +9.1 ps at FF (flow's view); hold -20.0 ps at FF in a session of FF alone | `runs/10_global_route.rst`, flow of commit d87581c |
| timing after global routing and repair, RTL of d6d8c45 | setup 0, hold 0 | setup -300.6 ps at SS (flow's view; -84.7 ps with SS alone and placement parasitics), on a clk_core to clk_cfg path that holds the clock-tree stage's 11 hold buffers; hold +11.9 ps at SS and +9.1 ps at FF | `runs/21_rebuild_to_detailed_route.rst`, flow of ba03af0 |
| timing after global routing and repair, RTL of 99f46d9 | setup 0, hold 0 | setup +8.3 ps at SS, hold +17.3 ps at SS and +9.7 ps at FF (flow's view); on the extracted two-pass route, setup -46.5 ps at SS and hold -13.9 ps at FF before the ECO | `runs/23_scan_order_and_bypass.rst`, flow of 667fe73 |
| global-route overflow | 0 | 0 | `runs/10_global_route.rst`; `runs/21_rebuild_to_detailed_route.rst`; `runs/23_scan_order_and_bypass.rst` |
| detailed-route violations | 0 | 34,736 markers after two passes (the database signed off); 16,445 after seven passes of a full run that was stopped; 28,874 after two passes on the RTL of d6d8c45; 27,642 after two passes on the RTL of 99f46d9 | `runs/13_first_signoff.rst`, commit 55e7d6d; `runs/12_detailed_route_passes.rst`; `runs/21_rebuild_to_detailed_route.rst`, flow of ba03af0; `runs/23_scan_order_and_bypass.rst`, flow of 667fe73 |
| routing rule check | no violation, open or short | 25,406 violations, 4,340 shorts, no open, with the ECO (37,615 and 5,907 without it on the flow of 667fe73; 42,969 and 9,334 on 55e7d6d) | sign-off of `runs/26_clean_rebuild_with_eco.rst`, 99f46d9 with the flow of 1561906, tree of 6766c74; `runs/25_eco_route_and_signoff.rst`; `runs/15_complete_signoff.rst` |
| DRC deck | nothing beyond a stock block's | 14 of 17 rules fail, 2,599 markers in the east block (16 rules, 3,215 markers without the ECO) | same |
| LVS | every pin on its net | 1,819 shorts, no open (2,135 without the ECO) | same |
| setup slack, every mode and corner | 0 | -68.7 ps (func, SS), 360 endpoints, with the ECO; -46.5 ps and 220 endpoints without it; -99.8 ps on 55e7d6d | same |
| hold slack, every mode and corner | 0 | +8.7 ps, every hold and removal item passes, with the ECO; without it -43.9 ps at SS and -15.8 ps at FF in shift and capture, -7.0 ps in func at FF, removal -8.0 ps | same |
| signal slew | 160 ps | 251.2 ps worst (`_202589_/B`), 247 pins over at SS, with the ECO; 349.6 ps and 262 pins without it; 485 ps on 55e7d6d | same |
| port registers' clock against their mean | 50 ps | passes (290 ps on 55e7d6d, the clock divider's flop) | same |
| static IR drop | 3% per rail | 0.77% VDD, 0.85% VSS (ideal supplies on the M9 pins) | `runs/26_clean_rebuild_with_eco.rst`, tree of 6766c74; within on 55e7d6d (`runs/15_complete_signoff.rst`) |
| power at 1.0 GHz, bench workload | none set | 129.4 mW at TT (79.4 mW of it the SRAMs' Liberty figures) | `runs/26_clean_rebuild_with_eco.rst`, tree of 6766c74; 129.7 mW on 55e7d6d |

Closed:

* Specification, interface, unit contracts, design review table with the
  second review's five cases (two fixed in the design, three shown by tests
  to be excluded by the specification).
* Bit-exact model, 8K schedule (18,691 cycles), exhaustive bank-conflict
  check and test vectors (`make model`).
* Full RTL of every unit, frozen at ef498d6, and the self-checking
  testbench, whose twelve runs all pass against the model.
* Coverage above 90% of lines and branches, in CI.
* Synthesis, floorplan with macros, pins and power grid by query, scan swap
  and stitching, placement and resize, each a stage of `make`; placed
  timing met at SS with ideal clocks.
* Clock tree with its spine, unit gates, free-register head and SRAMs hung
  on the register tree; global routing with repair and no overflow or
  antenna violation.
* Routing to GDS: detailed routing (shortened), fill, final netlists, DEF
  and GDS as stages of `make`; the ECO stage (`make eco`) now runs between
  detailed routing and `final`.
* A complete sign-off run with `--record` on the routed database of
  commit 55e7d6d (`runs/15_complete_signoff.rst`), every check with a
  verdict and every miss in `signoff/pending`.
* On the final netlist of 55e7d6d: the gate-level bench passes from every
  start, it is proved equal to the synthesized netlist, crossings pass, and
  the eight scan chains shift.
* Sign-off of the route of 99f46d9 with the flow of 667fe73, without the
  ECO, every check in split runs (`runs/25_eco_route_and_signoff.rst`),
  every miss in `signoff/pending`; clocks, sdc, constrained, exceptions,
  crossings, structure, placement and macros pass.

Open:

* Mutants: 24 of 30 caught on the RTL of d6d8c45 and again on that of
  99f46d9, with the same six survivors, 26 needed
  (`signoff/pending`). A side-by-side simulation of each survivor against
  the design found no output that differs in any cycle, over the bench's
  runs and 30 random seeds (`runs/25_eco_route_and_signoff.rst`); the tool
  did not prove them. Control survivor 100 returns `smp_ready` a cycle
  late, which the interface does not time, and no bench run powers up in
  test mode with a single reset edge.
* The scan-order fix and the bypass supplies (c35b92d) hold on the final
  database of 6766c74: equiv, rtl, gate-level bench, grid, power and IR
  drop pass there, and their pending rows are removed
  (`runs/26_clean_rebuild_with_eco.rst`).
* The loader's bit count fix (d6d8c45) and the phase port register
  (8154bf0) have passed the bench and coverage on RTL, and a layout with
  them has been routed in two passes (`runs/21_rebuild_to_detailed_route.rst`),
  but none has been signed off yet.
* Gate-level bench: it passes on the synthesized netlist of d6d8c45 with
  the bench of 351f4cc, but no placed or routed netlist of that RTL has
  been simulated yet.
* Size: 2.7 times the planned 50,000 cells (`runs/01_trial_synthesis.rst`),
  and four multipliers are kept although the plan's rule would pick two.
  The locked limits file plans 100,000 cells, not the requirements' 50,000.
* Clock tree: insertion delay, skew and clock transition above their
  targets. The spine alone reaches the core centre at about 205 ps at SS,
  so the 350 ps insertion target is out of reach at SS with this spine.
  The skew left is inside the unit branches, from registers far from the
  bulk of their unit. With buffers at the SRAM taps and on every clock
  wire over 90 um (ef3304d), the tree alone meets the skew target at FF
  (71.1 ps) but not at SS (94.5 ps), and its worst clock transition is
  101.9 ps (`runs/22_current_flow_to_clock_tree.rst`); neither change has
  run through a full clock-tree stage yet; in the stage of the flow of
  667fe73, on the RTL of 99f46d9, skew is 105.1 ps at SS and 75.9 ps at
  FF, the worst clock transition 91.2 ps, and bank 0's SRAM leads by only
  26.1 ps at FF (`runs/23_scan_order_and_bypass.rst`).
* Hold: the flow's sessions hold SS and FF together, and OpenSTA then
  gives clk_cfg the SS latency up to the divider at FF, so hold from
  clk_core into clk_cfg reads about 200 ps short at FF and the other way
  reads optimistic. The repairs at the clock tree (from the flow of
  e4c971a), at global route and in the ECO skip the first kind; sign-off
  times one corner at a time. On the build of
  `runs/21_rebuild_to_detailed_route.rst` the clock-tree stage still
  repaired them, and its hold buffers left setup at -300.6 ps after global
  routing in the flow's view.
* Hold at FF after global routing: -20 ps in a session of FF alone, on
  scan inputs whose chain neighbours sit on other clock branches (flow of
  d87581c). The chains are now reordered by clock net once the tree is
  built; no global route of that flow has been read in a session of FF
  alone yet.
* Detailed routing: 28,874 markers after two passes on the RTL of
  d6d8c45 with the flow of ba03af0, 58% of them west of x = 40 um
  (`runs/21_rebuild_to_detailed_route.rst`), where the exchange's write
  crossbar and read steering stand beside the loader. With the density cap
  of `runs/18_west_congestion.rst` (RTL of 99f46d9, flow of 667fe73) the
  two passes leave 27,642, 1.9% of them west of x = 40 um: they now stand
  in the band just east of the cap and in the east block of multipliers,
  butterfly adders and equalizer, whose squares hold 50 to 68% cells and
  1,300 to 1,800 signal pins per 100 um2 (`runs/23_scan_order_and_bypass.rst`).
  A placement density of 0.50 in place of 0.60 spread those areas by about
  a tenth and gave 12% fewer violations in the router's first pass, for
  29 to 40 ps of setup after each repair; it is not taken into the flow
  (`runs/24_placement_density.rst`). About a quarter of the cells after the
  tree are repair buffers, 34,299 of them from resize's slew repair, one
  to a few on each of about 11,000 long wires. The lasting fix is likely in the exchange's structure (one
  write-crossbar slice per pin channel), which is an RTL change; 34,736 markers after the two
  passes of the database that was signed off; a full run was stopped after seven passes at
  16,445, falling a few percent a pass (`runs/12_detailed_route_passes.rst`).
  The markers are densest at the west end of the middle band, next to the
  198 sample pins, which the pin placer had packed into 19 um of the west
  edge. Neither a 60 um west column nor pins 0.4 um apart changed the
  router's first pass (93,475 before, 94,203 with the pins spread), whose
  markers cover every part of the core that holds cells, most of them on
  M2 between signals (`runs/16_west_pins.rst`). More capacity taken off M2
  and M3 in the global route gave 16% fewer markers at 30% of the first
  pass; padding in legalization alone gave more; cells are now padded from
  global placement on (`runs/17_padding_and_layers.rst`). The 60 um column cost about 50 ps of setup
  at placement and was taken back; the pin spacing stays. Sign-off's
  routing, drc and lvs checks fail on the unfinished route.
* Sign-off misses of the routed database of 55e7d6d
  (`runs/15_complete_signoff.rst`): setup -99.8 ps at SS (loader and port
  select to the banks' write registers), hold -43.8 ps at FF in the test
  modes on clk_cfg-to-clk_core paths (the repair at global route now
  holds them 50 ps above the SDC) and output hold of `axi_rdata` -23 ps
  there (no change yet), slew up to 485 ps on the clock divider's and the
  cfg reset's select muxes (repair now frees test_mode), and the clock
  divider's flop 290 ps ahead of the other port registers' clock. Rev B
  exposure on that database: 0 hold endpoints under 5 ps at SS and 73 at
  FF, 1,368 nets over 120 ps at SS and 55 at FF, against 1,500 added
  cells. The hand-off views of that database pass
  `scripts/check_views.py`, but are of an unfinished route.
* rtl: the final netlist of 55e7d6d is not matched to the RTL. The rtl
  check passes on an unplaced database of the synthesis of 99f46d9, and its
  pending row is removed; no final database of that RTL has been checked. Synthesis
  now keeps each array's words, which left 7 SRAM inputs instead of 735
  differing on the database after the clock tree, but 2,991 registers
  and 13 outputs still differ or are unmatched
  (`runs/14_register_names.rst`). With every flop named after its RTL
  register (synthesis of 519b7f1), an unplaced database of the netlist
  leaves 83 differing registers, all behind four bits of `rd_en` and
  `write_en` that have no reset and are always loaded with 1, so that
  synthesis ties them to 1 (`runs/19_register_names_kept.rst`).
* The ECO stage reaches a final database (`runs/26_clean_rebuild_with_eco.rst`)
  and closes hold in every mode, but not setup: its functional round
  repaired setup to +0.03 ps in its own view and the new routes gave
  -64.4 ps, since the detailed router routes the whole block again from
  guides and lands about 60 ps below the global route's estimate, as the
  route stage does. Sign-off's worst path (-68.7 ps) crosses about 480 ps
  of buffered wire from the pilot extractor to the equalizer and has 55 ps
  of skew against it between the two units' gated clock branches. The ECO
  reads only the routed SPEF, so the nets that it creates have no wire in
  its view (EST-0027); a probe with placement estimates under the SPEF
  repaired to 0.0 ps as well, but has not been routed.

## Use

The tools needed are Yosys (with read_slang), OpenROAD, Verilator, Icarus,
KLayout with its Python module, Python 3 with numpy and pytest, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model and own-check tests, bench, mutants, coverage, synthesis, flow through global placement and scan stitching, placement, floorplan, scan-shift and reset checks, early sign-off |
| `make model` | schedule, bank check, model and own-check tests |
| `make bench` | `signoff run signoff/pincer_fft.toml --only lock,design,bench` |
| `make coverage` | `signoff run signoff/pincer_fft.toml --only coverage` |
| `make synth` | synthesis to `build/synth/pincer_fft.v` and cells per unit |
| `make pnr` | floorplan, scan swap, placement, scan stitch, resize |
| `make timing` | timing and area report of the placed design |
| `make cts`, `make groute`, `make route`, `make final` | clock tree with the scan chains reordered by clock net (`build/pnr/scan_chains_cts.txt`) and its repair, global routing with repair and antennas, detailed routing (`DROUTE_END_ITER=N` stops it, and the ECO's routing, after N+1 passes), fill with the final netlist, DEF and GDS |
| `make eco` | post-route repair of slew, setup and hold on extracted parasitics, then a hold round under the capture SDC for the test modes, each with a global route of the changed nets and detailed routing again; `final` reads its database |
| `make clock` | insertion delay, skew, SRAM lead and clock transition of the tree at SS and FF |
| `make rc-fit` | wire capacitance and setup slack of the routed database from its SPEF (`flow/rc_correlation.tcl`), then per-layer capacitance and resistance and per-via resistance fitted to that extraction (`scripts/rc_fit.py`), the source of the figures in `flow/route_settings.tcl` |
| `make views` | hand-off views of the final database: Liberty model and SPEF for SS, FF and TT (one session each), abstract LEF, pin order, SDC, GDS and netlists, then `scripts/check_views.py` |
| `make signoff` | rebuild to GDS, our own checks (floorplan and scan, scan shift, four-state reset, clock report, utilization, SLVT share and rev B exposure), then `signoff run signoff/pincer_fft.toml --record` |

`build/` holds every result; it may be a link to a cache folder. A stage
runs again when the content of its inputs changes.
