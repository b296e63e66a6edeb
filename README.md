# Pincer-FFT

Pincer-FFT is the FFT and channel-equalizer partition of an eight-tuner
DVB-T/T2 demodulator. It loads one OFDM symbol of one channel at a time,
transforms it in place with a 2K, 4K or 8K point radix-2^3
decimation-in-time FFT built on an 8x8 register cache and eight single-port
sample banks, finds the integer bin offset from the continual pilots,
refreshes the channel's estimate grid from the scattered pilots, and sends
every data cell equalized, with its channel state. It is one flat block on
ASAP7 at 1.0 GHz with 14 SRAM macros.

![layout of the frozen RTL after the clock tree, one colour per unit](runs/images/cts_f6c3dc0.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the unit interfaces in `doc/units.rst`, the review
of the plan in `doc/design_review.rst` and the hand-off views in
`doc/integration.rst`. Runs are recorded in `runs/`.

## Status

The design is not signed off. The RTL is frozen at commit ef498d6
(`runs/07_rtl_freeze.rst`); a later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Its placement
meets setup and hold at the slow corner with ideal clocks. The clock tree
was reworked at commit f6c3dc0 (`runs/09_clock_tree_rework.rst`): every
SRAM now leads its registers by 30 ps at FF, but insertion delay, skew and
clock transition still miss their targets. Global routing with repair has
no overflow and leaves setup at -41 ps at SS in the flow's view
(`runs/10_global_route.rst`, flow of commit d87581c). Detailed routing
takes hours at this size (`runs/11_detailed_route_attempt.rst`) and has
not finished, so fill, GDS, the final netlist and the full sign-off have
not been reached. Each figure below names the run and commit that gave it;
`runs/runs.rst` lists every run.

| target | limit | measured | source |
|---|---|---|---|
| 8K symbol, first beat to last cell | 20,000 cycles | 18,736 | bench `workload`, commit ef498d6 |
| bench runs | all pass | 12 of 12 | `make bench`, commit ef498d6 |
| line and branch coverage | 90% each | 99.0% and 98.2% | `make coverage`, commit ef498d6 |
| mutants caught | 85% of 30, 70% of 20 | 77% (23 of 30); control set passes | `make mutants`, commit a4998a2 (RTL of ef498d6) |
| synthesized logic cells | about 50,000 (plan) | 135,446 | `make synth`, commit ef498d6 |
| placed setup WNS at SS, ideal clocks | -50 ps (placement bar) | +16.2 ps | `runs/07_rtl_freeze.rst`, commit ef498d6 |
| hold WNS at SS, ideal clocks | 0 | +33.0 ps | `runs/07_rtl_freeze.rst`, commit ef498d6 |
| SLVT share | 25% of cells | 6.5% | `runs/07_rtl_freeze.rst`, commit ef498d6 |
| floorplan utilization | 46% | 45.9% | `runs/07_rtl_freeze.rst`, commit ef498d6 |
| scan chains | 8, every flop | 8 of 2,300 flops, shift passes after stitching | `scripts/scan_shift.py`, commit ef498d6 |
| four-state reset | no unknown control output | 17 of 17 checks | `scripts/reset_xcheck.py`, commit ef498d6 |
| gate-level bench | all runs pass from every start | 12 of 12 on the synthesized netlist; final netlist not built | `signoff run --only gatesim`, commit a4998a2 |
| clk_core insertion delay | 350 ps | 463 to 595 ps at SS, 318 to 420 ps at FF | `scripts/clock_report.py` after the clock-tree stage, `runs/09_clock_tree_rework.rst`, commit f6c3dc0 |
| clk_cfg insertion delay | 420 ps | 581 to 587 ps at SS, 351 to 355 ps at FF | same |
| register skew | 80 ps | 132 ps at SS, 102 ps at FF | same |
| clock transition | 80 ps | 147 ps at SS, 149 ps at FF | same |
| SRAM clock lead at FF | 30 ps | 34 to 89 ps, all 14 SRAMs | same |
| hold WNS after the tree | 0 | -93 ps at SS (flow's view); -42 ps at FF with FF alone | same |
| timing after global routing and repair | setup 0, hold 0 | setup -41.3 ps at SS, hold +9.7 ps at SS and +9.1 ps at FF (flow's view); hold -20.0 ps at FF in a session of FF alone | `runs/10_global_route.rst`, flow of commit d87581c |
| global-route overflow | 0 | 0 | same |
| detailed-route violations | 0 | 92,924 after the first pass of a variant without repair; the flow's run not finished | `runs/11_detailed_route_attempt.rst` |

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
* The gate-level bench passes on the synthesized netlist from every start.

Open:

* Mutants: 23 of 30 caught, 26 needed (`signoff/pending`); the seven left are
  argued unobservable in `runs/03_mutants.rst` but not proved by the tool.
* Size: 2.7 times the planned 50,000 cells (`runs/01_trial_synthesis.rst`),
  and four multipliers are kept although the plan's rule would pick two.
  The locked limits file plans 100,000 cells, not the requirements' 50,000.
* Clock tree: insertion delay, skew and clock transition above their
  targets. The spine alone reaches the core centre at about 205 ps at SS,
  so the 350 ps insertion target is out of reach at SS with this spine.
  The skew left is inside the unit branches, from registers far from the
  bulk of their unit. A buffer at each SRAM's tap took 16 ps off the skew
  in a trial (`runs/09_clock_tree_rework.rst`) and is the next change to
  the tree, once the database now in detailed routing has been signed off.
* Hold: the flow's sessions hold SS and FF together, and OpenSTA then
  gives clk_cfg the SS latency up to the divider at FF, so hold from
  clk_core into clk_cfg reads about 200 ps short at FF and the other way
  reads optimistic. The repair at global route skips the first kind;
  sign-off times one corner at a time.
* Hold at FF after global routing: -20 ps in a session of FF alone, on
  scan inputs whose chain neighbours sit on other clock branches.
* Detailed routing (two to three hours at 14 threads), fill, GDS, final
  netlist, the gate-level bench on the final netlist, the full sign-off
  in every mode and corner, IR drop, the hand-off views and the rev B
  exposure count. `make signoff` and `make views` exist but have not been
  run to their end.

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
| `make cts`, `make groute`, `make route`, `make final` | clock tree with its repair, global routing with repair and antennas, detailed routing, fill with the final netlist, DEF and GDS |
| `make clock` | insertion delay, skew, SRAM lead and clock transition of the tree at SS and FF |
| `make views` | hand-off views of the final database: Liberty model and SPEF for SS, FF and TT (one session each), abstract LEF, pin order, SDC, GDS and netlists, then `scripts/check_views.py` |
| `make signoff` | rebuild to GDS, our own checks (floorplan and scan, scan shift, four-state reset, clock report, utilization, SLVT share and rev B exposure), then `signoff run signoff/pincer_fft.toml --record` |

`build/` holds every result; it may be a link to a cache folder. A stage
runs again when the content of its inputs changes.
