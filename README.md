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

The design is not signed off, and no layout of its current RTL has been
finished.

**RTL.** The RTL is at 08be229: the RTL frozen at ef498d6
(`runs/07_rtl_freeze.rst`) and five changes since, each made for a failing
check or test named in its commit. With the last two (d5c9f09, a311da3) a
CHAN_CFG write takes effect for ENABLE, SIZE and PHASE together at the
`clk_cfg` edge at which its `axi_bvalid` rises (interface, Registers), and
the continual-pilot search sums L² with L = max(|I|, |Q|) + min(|I|, |Q|)/2
over the candidate's pilot bins (specification, Continual-pilot search);
the bench runs `chan_cfg_sweep` and `dvbt_pilots` check both.

**Layout.** The last finished layout, with a final database, GDS, sign-off
of both revisions and hand-off views, is that of run 26
(`runs/26_clean_rebuild_with_eco.rst`, `runs/29_revb_eco.rst`,
`runs/30_views.rst`): the RTL of 99f46d9 with the flow of 6766c74. It
lacks the last two RTL changes (d5c9f09, a311da3), and every layout figure
in the table below is of it. The
current RTL with the current flow (commit 101cd54 and later) reaches the
global route stage with no overflow, setup -58.2 ps at SS and hold met
(`runs/41_reset_stage_and_hub_cap.rst`, rebuilt in
`runs/43_rebuild_to_global_route.rst`); its detailed route, capped at
eight passes, leaves 4,195 router markers on the cache's cells east of the
hub (`runs/42_detailed_route_of_the_hub_cap.rst`, again in run 43). The
ECO's functional round on that database (setup -51.1 ps at SS on the
routed parasitics, 812 cells added, 1,977 nets routed again) brought the
router's count to 9 after 35 passes and was still routing when run 43 was
recorded. The ECO's test round, the final database, own checks, sign-off
of rev A and rev B and views have not run on this RTL.

| target | limit | measured | of | check |
|---|---|---|---|---|
| 8K symbol, first beat to last cell | 20,000 cycles | 18,736 | 08be229, run 40 | bench `workload` |
| bench runs | all pass | 15 of 15 items, with `dvbt_pilots` and `chan_cfg_sweep` | 08be229, run 40 | `signoff` bench |
| line and branch coverage | 90% each | 99.0% and 98.3% | 08be229, run 40 | `signoff` coverage |
| mutants caught | 26 of 30, 14 of 20 in control logic | 24 of 30 (80%), 17 of 20: missed | 08be229, run 40 | `signoff` mutants |
| synthesized cells | about 50,000 | 149,208 (138,229 logic cells, 18,672 flops and the buffers): missed; the figure was estimated before the four complex multipliers and the 768-bit exchange were sized (specification, Sizes and margins); the size check's ceiling of 290,000 passes | 08be229, run 40 | `make synth`, `signoff` size |
| gate-level bench, synthesized and final netlist | every run from every start | pass | 99f46d9, run 26 | `signoff` gatesim |
| final netlist against synthesized netlist | proved equal | proved (scan held off) | 99f46d9, run 26 | `signoff` equiv |
| final netlist against RTL registers | no difference | none | 99f46d9, run 26 | `signoff` rtl |
| scan chains | 8 over every flop but the synchronizers and the divider | 8 chains of 2,333 or 2,334 flops, shift passes on the final netlist | 99f46d9, run 26 | `scripts/scan_shift.py` |
| four-state reset | no unknown control output | 17 of 17 | 99f46d9, run 26 | `scripts/reset_xcheck.py` |
| setup slack, every mode and corner | 0 | -68.7 ps (func, SS), 360 endpoints: missed | 99f46d9, run 26 | `signoff` slack |
| hold and removal slack, every mode and corner | 0 | +8.7 ps | 99f46d9, run 26 | `signoff` slack |
| signal slew | 160 ps | 251.2 ps, 247 pins over at SS, 12 at TT, 3 at FF: missed | 99f46d9, run 26 | `signoff` electrical |
| capacitance and fanout | kit limits | pass | 99f46d9, run 26 | `signoff` electrical |
| port registers' clock against their mean | 50 ps | pass | 99f46d9, run 26 | `signoff` clocks |
| clk_core insertion delay | 350 ps | 479.4 to 621.7 ps at SS, 333.5 to 439.5 ps at FF: missed | 99f46d9, run 26 | `scripts/clock_report.py` |
| clk_cfg insertion delay | 420 ps | 588.9 to 593.6 ps at SS, 364.1 to 368.2 ps at FF: missed | 99f46d9, run 26 | `scripts/clock_report.py` |
| register skew | 80 ps | 142.3 ps at SS, 106.0 ps at FF: missed | 99f46d9, run 26 | `scripts/clock_report.py` |
| clock transition | 80 ps | 127.7 ps at SS, 118.2 ps at FF: missed | 99f46d9, run 26 | `scripts/clock_report.py` |
| SRAM clock lead at FF | 30 ps | 34.4 ps or more, all 14 SRAMs | 99f46d9, run 26 | `scripts/clock_report.py` |
| SLVT share | 25% of cells | 9.9% | 99f46d9, run 26 | `scripts/check_final.py` |
| utilization | 46% at the floorplan, then reported | 46.35% at the floorplan; 53.2% on the final core | 99f46d9, run 26 | `scripts/check_floorplan.py`, `scripts/check_final.py` |
| global-route overflow | 0 | 0 | 99f46d9, run 26; 08be229, runs 41 and 43 | `make groute` |
| routing rule check | no violation, open or short | 25,406 violations, 4,340 shorts, no open (two router passes a round): missed | 99f46d9, run 26 | `signoff` routing |
| DRC deck | nothing beyond a stock block's | 14 of 17 rules fail, 2,599 markers in the east block: missed | 99f46d9, run 26 | `signoff` drc |
| LVS | every pin on its net | 1,819 shorts, no open: missed | 99f46d9, run 26 | `signoff` lvs |
| static IR drop | 3% per rail | 0.77% VDD, 0.85% VSS | 99f46d9, run 26 | `signoff` ir |
| power at 1.0 GHz, bench workload, TT | none set | 129.4 mW (79.4 mW of it the SRAMs' Liberty figures, an estimate) | 99f46d9, run 26 | `signoff` power |
| rev B exposure | 1,500 added cells | 0 endpoints under 5 ps of hold at SS and 2 at FF; 562 nets over 120 ps at SS and 38 at FF | 99f46d9, run 26 | `scripts/check_final.py` |

Every miss stands in `signoff/pending` with its figure. The sign-off
groups without layout (lock, design, size, bench, coverage, mutants) ran on
the current RTL in `runs/40_mended_rtl_detailed_route.rst`.

Closed:

* Specification, interface, unit contracts and design review table, with
  the review of the floorplan's coordinates (R18 to R25).
* Bit-exact model, 8K schedule and exhaustive bank-conflict check
  (`make model`).
* Full RTL of every unit and the self-checking testbench, whose runs pass
  against the model; coverage above 90%, in CI.
* Synthesis, floorplan with macros, pins and power grid by query, scan swap
  and stitching, placement and resize, clock tree, global routing with
  repair and antennas, detailed routing, the ECO's functional and test
  rounds, fill, final netlists, DEF and GDS, each a stage of `make`, from an
  empty `build/`.
* On run 26's final database: equiv, rtl, gatesim, grid, power, IR drop,
  clocks, sdc, constrained, exceptions, crossings, corners, parasitics,
  structure, placement, macros, bench, coverage and goals pass, and hold
  passes in every mode and corner.
* Rev B as a script on rev A's final database (`eco/`, `make revb`), its
  own SDCs (`constraints/revb/`, generated by `scripts/revb_sdc.py`), limits
  and configuration (`signoff/pincer_fft_revb.toml`) and our own check of
  what the command doesn't measure (`scripts/check_revb.py`); on run 26's
  final database equiv, frozen, goals, placement, macros, structure and
  crossings pass (`runs/29_revb_eco.rst`).
* Hand-off views of both revisions by `make views`, checked by
  `scripts/check_views.py`, and the integration notes in
  `doc/integration.rst` (`runs/30_views.rst`, on run 26's databases).

Open:

* Layout of the current RTL. Its detailed route converges slowly: the
  markers gather on the cache and the wires around it, M2 at 85 to 94% of
  its tracks there and up to 1,404 signal pins per 100 um2 at global route
  against a budget of 1,200 (specification, Floorplan), and the late
  passes of the route stage take 20 to 35 minutes each on the machine of
  `runs/42_detailed_route_of_the_hub_cap.rst`. A cap on a region's cell
  density moves the cache, and the crowding with it, to where the cap is
  not: the hub's cap took it east of the hub, and one cap over the whole
  middle band brought it and the crowded tracks back into the hub (branch
  `band-cap`, `runs/43_rebuild_to_global_route.rst`). More room for the
  cache's own cells has not been tried. The ECO, final database, own
  checks, sign-off of rev A and rev B and the views are to run from the
  capped route's database (`make eco DROUTE_END_ITER=7
  ECO_DROUTE_END_ITER=`, then `make final` and `make signoff` with the same
  settings).
* Setup: -68.7 ps at SS on run 26's final database; -58.2 ps at the
  current flow's global route stage.
* Clock tree. The designed tree (trunk from the southwest corner, ribs, a
  copy of the unit gate per leaf cluster) meets register skew, clock
  transition and the SRAM lead at the tree stage, and misses insertion
  delay at SS: the farthest taps are 540 to 580 um of wire from the clock
  pin, so the latest register can't come before about 410 ps at SS with
  these cells (`runs/37_tree_stage_and_global_route.rst`).
* Routing, DRC and LVS fail on run 26's unfinished route (two router passes
  a round).
* Slew: 247 pins over 160 ps at SS on run 26's final database.
* Synthesized cells: 149,208 against the specification's estimate of about
  50,000.
* Mutants: 24 of 30 caught, 26 needed. No input sequence from reset
  changes an output for any of the six survivors; two of the arguments are
  proved on the RTL (`make proofs`), one survivor is logically equivalent,
  and the other three rest on the states given in `runs/34_mutants.rst`.
  The check's own proofs do not finish on this design, with `patience` 4 or
  16 (`runs/27_rc_correlation.rst`).
* Rev B has not been routed to convergence: on run 26's database one router
  pass left 70,782 violations, and its drc and lvs have not run
  (`runs/29_revb_eco.rst`).
* Release 1.0 is not declared: no full `make signoff` of both revisions has
  run from a clean checkout.
* No `signoff` item is pending as a fault of the tool.
* Every ECO script in the tree (`flow/eco.tcl`, `eco/`) is a stage of the
  build; none is kept for an earlier layout only.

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
| `make cts`, `make groute`, `make route`, `make final` | clock tree with the scan chains reordered by clock net (`build/pnr/scan_chains_cts.txt`) and its repair, global routing with repair and antennas, detailed routing (`DROUTE_END_ITER=N` stops it after N+1 passes, and the ECO rounds' routing too unless `ECO_DROUTE_END_ITER` is given apart), fill with the final netlist, DEF and GDS |
| `make eco` | post-route repair of slew, setup and hold on extracted parasitics, then a hold round under the capture SDC for the test modes, each with a global route of the changed nets and a detailed route of those nets around the kept wires, the functional round a stage of its own (`make eco-func`); `final` reads its database |
| `make clock` | insertion delay, skew, SRAM lead and clock transition of the tree at SS and FF |
| `make rc-fit` | wire capacitance and setup slack of the routed database from its SPEF (`flow/rc_correlation.tcl`), then per-layer capacitance and resistance and per-via resistance fitted to that extraction (`scripts/rc_fit.py`), the source of the figures in `flow/route_settings.tcl` |
| `make views` | hand-off views of both revisions into `build/pnr/views/reva` and `revb` (`make views-reva`, `make views-revb`; `VIEWS_ONLY=1` builds from the databases already in `build/`): Liberty model, SPEF and a latency and port report for SS, FF and TT (one session each), abstract LEF, pin order, SDC for each mode, GDS and netlists, then `scripts/check_views.py` on both sets |
| `make revb` | rev B from the final database: extraction, the slew and hold rounds of `eco/` each with its detailed route, then the final netlists, DEF and GDS in `build/pnr/revb` (`make revb-only` starts from the final database in `build/` without rebuilding rev A; `make revb-check`, `make revb-report`) |
| `make proofs` | the two proofs behind the mutant survivors' arguments (`tb/formal`) |
| `make signoff` | rebuild to GDS, our own checks (floorplan and scan, scan shift, four-state reset, clock report, utilization, SLVT share and rev B exposure), `signoff run signoff/pincer_fft.toml --record`, then rev B, `scripts/check_revb.py` and `signoff run signoff/pincer_fft_revb.toml --record` |

`build/` holds every result; it may be a link to a cache folder. A stage
runs again when the content of its inputs changes.
