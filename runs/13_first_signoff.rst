First full sign-off, on a shortened detailed route
=================================================

The frozen RTL (ef498d6) reached GDS for the first time in this run, and
``signoff run signoff/pincer_fft.toml -j 12 --out build/signoff/full
--record`` ran on it, so that every miss is known while routing is still
open.

What was run
------------

* ``make NUM_THREADS=14 DROUTE_END_ITER=1 route`` (flow of commit
  cd01231) on the database of ``10_global_route.rst``: pin access and two
  passes of the detailed router, since the full run does not converge
  within a session (``12_detailed_route_passes.rst``).
* ``make DROUTE_END_ITER=1 final`` (flow of commit 55e7d6d): fillers, the
  final netlists, DEF and GDS (``scripts/stream_gds.py``).
* The sign-off run above, and our own checks of ``make signoff`` run
  beside it on the same database (scan shift, clock report, final check),
  with the floorplan and four-state reset checks.

The flow's commit for the database is 55e7d6d; ``make signoff`` runs the
same commands one after the other.

Detailed route
--------------

The router's own lines::

   [INFO DRT-0199]   Number of violations = 93475.
   [INFO DRT-0267] cpu time = 06:45:50, elapsed time = 00:31:55, memory = 21905.93 (MB), peak = 24169.82 (MB)
   [INFO DRT-0199]   Number of violations = 44724.
   [INFO DRT-0267] cpu time = 06:41:36, elapsed time = 00:31:18, memory = 22927.39 (MB), peak = 25357.08 (MB)
   [INFO DRT-0267] cpu time = 13:27:30, elapsed time = 01:03:16, memory = 22927.39 (MB), peak = 25357.08 (MB)
   route: 34736 DRC markers after detailed routing
   Total number of vias = 2335073.

``DROUTE_END_ITER=1`` ran passes 0 and 1. The report has 34,736 markers
(17,089 LEF rules such as end-of-line and cut spacing, 9,977 shorts,
6,564 metal spacing, 654 rechecks, 449 cut shorts, 3 corner spacing).
check_antennas found no violation. Where they lie is in
``12_detailed_route_passes.rst``: over half in the westmost 40 um of the
core.

.. image:: images/route_cd01231.png

A first sign-off attempt on this database stopped rtl, structure,
crossings and equiv in Yosys: the clock-tree stage had named each SRAM's
clock buffer and its output net alike (``sram_clock_1`` to 14), which
Verilog does not allow. The final stage now renames such nets (14), and
the run was started again on the new final database.

Our own checks
--------------

* Scan shift on the final netlist: pass, 8 chains of 2,300 or 2,301
  flops, 2,309 bits shifted each.
* Floorplan and scan check, four-state reset check: pass.
* Clock report (parasitics extracted from the routed database)::

     corner ss: clk_core 18409 registers, insertion 471.9 to 602.7 ps (max 350) MISS
                clk_core skew 130.8 ps (max 80) MISS
                clk_cfg 441 registers, insertion 584.6 to 591.5 ps (max 420) MISS
                clock transition 163.1 ps at clkbuf_leaf_72_clk_loader/A (max 80) MISS
     corner ff: clk_core insertion 327.7 to 418.8 ps MISS, skew 91.1 ps MISS
                clk_cfg insertion 353.9 to 360.0 ps pass
                clock transition 166.2 ps MISS
                every SRAM leads its earliest launching register by 36.3 to 90.0 ps (min 30) pass

  The figures are within 10 ps of the clock-tree stage's
  (``09_clock_tree_rework.rst``), except the clock transition, which rose
  from 149 to 166 ps with the routed wires.

Sign-off
--------

The tool's lines, in the order they were printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  bench        15 of 15 items passed, 106 s
   FAIL  structure    5 of 6 items passed, 130 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 327 s
           note: compared only with scan_en = 0, test_mode = 0
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    5 of 5 items passed, 852 s
   PASS  gatesim      24 of 24 items passed, 1002 s
   OPEN  mutants      1 of 2 items passed, 1103 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   FAIL  rtl          3 of 6 items passed, 1896 s
           fail outputs: 13 of 151 outputs differ from the RTL: ofs_bins[0], ofs_bins[1], ofs_bins[2] ...
           fail registers: 2949 of 17734 registers' next states differ from the RTL: u_exchange.pin_row[1][0] ...
           fail macros: 735 of 2586 macro inputs differ from the RTL: u_exchange.g_bank[2].bank.u_ram/addr_in[0] ...
           note: 1250 registers of the RTL have no partner: u_pilot_extract.ctx_offset[7][6] ...
           note: 989 registers of the final netlist have no partner: _213270_, _213271_ ...
   PASS  placement    4 of 4 items passed, 2079 s
   FAIL  drc          3 of 19 items passed, 2508 s
           fail rule/M4.AUX.3: 617 of 'M4 may not bend' at (29.41, 158.76) ...
           fail rule/M4.S.1: 492 of 'Min. vertical spacing between M4 : 24nm' at (29.46, 164.14) ...
           fail rule/M4.S.2: 1146 of 'Min. horizontal spacing between M4 : 40nm' at (26.74, 168.06) ...
           fail rule/M5.S.2: 436 of 'Min. vertical spacing between M5 : 40nm' at (28.86, 167.79) ...
           (12 more rules, from 2 to 86 markers each)
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others
           note: 133095 markers lie in 18 rules that stock blocks break too, and are not judged

* gatesim: the bench passes on the final netlist as on the synthesized
  one, from three random starts and from all ones, in all twelve runs.
* equiv: the final netlist is proved equal to the synthesized one with
  scan held off.
* structure: bit 0 of ``axi_bresp`` and ``axi_rresp`` is constant, as the
  interface intends (responses are OKAY or SLVERR only). The two bits are
  now listed under ``[[allow]]`` with that reason; the run above read the
  configuration before that entry.
* mutants: the same seven survivors as before; the control set passes
  (three survivors of twenty).
* drc: the deck's markers sit where the router's do, at the west end of
  the middle band (x 18 to 30 um, y 140 to 170 um); they are the
  unfinished detailed route, not a separate fault.
* rtl: the final netlist is not matched to the RTL. The check's list of
  points (``build/signoff/full/rtl/points.txt``, 5,997 lines) has 2,596
  unmatched registers, 2,239 points found in one design only, 631
  unmatched macro inputs, 61 undecided registers, and 353 registers, 104
  macro inputs and 13 outputs (``ofs_bins``, ``ofs_chan``, ``ofs_phase``)
  that differ. The unmatched registers are mostly ones whose netlist name
  is not the RTL register's: 768 are ``u_exchange.rd_data``, an output
  that the RTL assigns from the register array ``steer_reg``, while
  synthesis named the flip-flops after the wire (``u_exchange.rd_data[227]_reg``);
  others are pipeline arrays of the pilot extractor and the equalizer
  (``sums`` 160, ``acc2_mag`` 104, ``s4_*`` 68 each), and 989 flip-flops
  carry numbered names (``_213270_``). What unmatched registers feed is
  compared against free values, so the differing points may follow from
  the naming alone. The gate-level bench passes on the same netlist in
  every run and equiv proves it equal to the synthesized one; still, a
  real difference between the RTL and the netlist is not ruled out until
  synthesis keeps each register's own name and the check is read again.
  That change reruns synthesis and every stage after it.

Rev B exposure (``scripts/check_final.py``, one corner a session,
extracted parasitics), against rev B's budget of 1,500 added cells::

   ss: 0 endpoints with hold slack under 5 ps, 1368 nets with a transition over 120 ps
   ff: 73 endpoints with hold slack under 5 ps, 55 nets with a transition over 120 ps

The final check also gives utilization 52.9% of the core with macros
(24,107 um2 of cells, 26,605 um2 of macros; 46% planned, pending row) and
an SLVT share of 8.6% (16,776 of 194,830 cells; 25% allowed).

Checks not finished at the time of this record: see the next section.

Later results
-------------

The run went on after the first records were committed. These lines were
printed later (about 2 hours 20 minutes into the run):

.. code-block:: text

   PASS  power        3 of 3 items passed, 4797 s
   PASS  grid         7 of 7 items passed, 6998 s
   FAIL  lvs          6 of 7 items passed, 7754 s
           fail shorts: 1842 shorts: VDD to VSS to _001560_ to _002272_, _001500_ to axi_wdata[16], ...
   FAIL  electrical   10 of 19 items passed, 8447 s
           fail slew/func/SS: 252 pins over; worst u_clock_divider.u_mux/B2 0.4846 ns (at most 0.16), u_clock_divider.u_select_inv/Y 0.4708 ns
           fail slew/func/FF: 51 pins over; worst u_clock_divider.u_mux/A2 0.3293 ns (at most 0.16), u_cfg_reset.u_select_inv/A 0.3243 ns
           (the same in shift and capture)
   PASS  parasitics   3 of 3 items passed, 8465 s
   FAIL  slack        59 of 69 items passed, 8478 s
           fail setup/func/SS: -0.099819 ns (at least 0), u_loader.xc_word[51]_reg/QN to u_exchange.pin_wdata[3][127]_reg/D; 712 of 39122 endpoints miss, by 15.91 ns in all
           fail hold/func/FF: -0.006113 ns (at least 0), u_pilot_extract.u_equalizer.grid_read[0][493]_reg/QN to u_butterfly.level_re[1][11]_reg/SI; 23 of 39120 endpoints miss
           fail hold/shift/FF: -0.043762 ns (at least 0), u_axi_regs.chan_cfg[6]_reg/QN to u_loader.entry_usable[0]_reg/D; 219 of 39120 endpoints miss, by 3.09 ns in all
           fail output_hold/shift/FF: -0.022952 ns (at least 0), u_axi_regs.axi_rdata[16]_reg/QN to axi_rdata[16]; 37 of 157 endpoints miss
           fail hold/shift/TT: -0.013943 ns, same path; 9 endpoints miss
           (capture as shift)
   PASS  corners      14 of 14 items passed, 8482 s

* lvs: the shorts are the unfinished route's (9,977 short markers in the
  router's report).
* slack: setup at SS misses by 100 ps on the exchange's write data from
  the loader, 712 endpoints; the post-route ECO stage (``make eco``) is
  written for this and has not run on a routed database. Hold at FF in the
  test modes misses by 44 ps on paths from clk_cfg registers into
  clk_core ones, the kind that the flow's two-corner sessions read
  optimistically at FF (the clk_cfg latency up to the divider comes from
  SS there); the repair must judge them in a session of FF alone.
* electrical: the worst slews are on the clock divider's and the cfg
  reset's select muxes, which the clock tree and repair leave unbuffered.

At the time of this addition routing, ir, macros, clocks, sdc,
constrained, exceptions, goals, faults and record had not printed a
result, and runs/signoff.csv was not yet written.

Hand-off views
--------------

``make DROUTE_END_ITER=1 views`` ran on the same final database, one
OpenROAD session a corner, and ``scripts/check_views.py`` passed::

   pincer_fft_ss.lib: 446 ports, 118 clock-to-output arcs
   pincer_fft_ff.lib: 446 ports, 118 clock-to-output arcs
   pincer_fft_tt.lib: 446 ports, 118 clock-to-output arcs
   pincer_fft.lef: 444 signal pins, 2 supply pins
   clock-to-output cell_carrier[0]: 594.20 ps at ss, 386.28 ps at ff
   check_views: PASS

They are views of a database with open routing violations, written so
that integration can start on their format, not to be signed off.

Open after this run
-------------------

* Detailed routing: 34,736 markers after two passes; the full run does not
  converge within a session. The map points at the west end of the middle
  band (``12_detailed_route_passes.rst``).
* Clock targets as above (clock_report pending row).
* Mutants 23 of 30 (pending row).
* rtl: many flip-flops of the netlist do not carry their RTL register's
  name (pending row); synthesis is to keep them next.
* Setup at SS (-100 ps), hold at FF (-44 ps in test modes, clk_cfg into
  clk_core), slew on the divider's muxes (pending rows).
* The sign-off verdict of this run is not a pass: structure failed on the
  two constant response bits before they were listed, and the checks
  still running are not judged here.
