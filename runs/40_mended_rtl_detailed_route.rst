Detailed route of the mended RTL
================================

``make route NUM_THREADS=14`` on the global route stage database of
``39_mended_rtl_rebuild.rst`` (RTL of 08be229, flow of 0f1c2f4; the route
stage's inputs have not changed since), started at 04:11 with no pass cap,
so that the router runs until no violation is left or its 64 passes are
spent. It was stopped at 07:22, in its ninth pass, because it was not
converging: 13,907 violations after eight passes, falling by 8 to 11% a
pass at about 10 minutes a pass. Beside it, the sign-off groups that need
no layout ran on the same RTL. No routed database was saved; the ECO, final
database and sign-off of the layout did not run in this record.

Sign-off without layout
-----------------------

``signoff run signoff/pincer_fft.toml --only
lock,design,size,bench,coverage,mutants -j 2 --out build/signoff/function
--record``, beside the router (04:23 to 05:07):

.. code-block:: text

   PASS  lock         2 of 2
   PASS  design       14 of 14
   PASS  size         2 of 2 (138,229 of the 290,000 cells planned)
   PASS  bench        15 of 15, 544 s
   PASS  coverage     3 of 3
   OPEN  mutants      24 of 30 caught (80%, 85% needed), the six survivors
                      of the pending row
   figures: bench_symbol_cycles=18736 synth_cells=1.4921e+05

The recorded synthesized cell count is 149,208 (145,968 for the RTL of
99f46d9); ``runs/signoff.csv`` holds it.

Router passes
-------------

Violations after each pass, in the router's count, against run 38 on the
RTL of 99f46d9 (``38_first_detailed_route_of_the_dataflow_floorplan.rst``):

.. list-table::
   :header-rows: 1

   * - pass
     - this route
     - minutes
     - run 38
   * - 0
     - 90,220
     - 38 (pin access and track assignment included)
     - 75,116
   * - 1
     - 46,962
     - 30
     - 29,263
   * - 2
     - 47,359
     - 28
     - 28,324
   * - 3
     - 24,984
     - 23
     - 8,511
   * - 4
     - 19,738
     - 12
     - 4,851
   * - 5
     - 17,013
     - 12
     - 3,468
   * - 6
     - 15,100
     - 10
     - 2,703
   * - 7
     - 13,907
     - 10
     - 2,126
   * - 8
     - stopped at 80% of the pass (13,123)
     -
     - 1,780

Run 38 took 43 minutes for its first four passes and fell by a fifth to a
half a pass after them; this route took 2 hours 4 minutes for its first
four, with the router at 13 to 14 cores throughout (the mutants ran beside
its first two passes at two jobs), and after them fell by 21, 14, 11 and 8%
a pass. At that rate about 1,200 would be left after 30 more passes, past
the session's end, so the run was stopped.

Where the violations lie
------------------------

The route was started again in a separate session (a copy of the stage's
script with ``-droute_end_iter 2 -drc_report_iter_step 1``, 14 threads, its
output outside ``build/``). It repeated the first two passes' counts
(90,220 and 46,962), wrote the router's report after the second pass, and
was stopped in its third. That report lists 34,888 of the 46,962 violations (the router writes
at most 10,000 of a kind, and shorts and end-of-line keep-outs reached that);
by layer, 12,845 on M2, 8,484 on M4 and 8,099 on M3. Counted in 20 um squares
(x across, y down, the middle band's rows):

.. code-block:: text

      y     0   20   40   60   80  100  120  140  160  180  200  220  240
    160     6   12   60 1026 1391  749   89   17   35   22   70   46    3
    140    17  101   96 1795 3351 1173  478   21  146  195  201  143   83
    120    28   51  227  297 1171  523  474  147  123  192  133  129   26
    100     7   43  129  397 1279 1120 1839  611  270  102   62   18    9
     80     9  140  190  466 3274 2972 3873  599   72   11   58   76   47

They fill the hub's band between the bank groups from x = 60 to 140 um,
densest in run 38's two patches, now several times as dense: under the
north bank group's lower edge (y = 140 to 180 um, the exchange) and over the
south group's upper edge (y = 80 to 100 um, the cache by the second bank
pair's channel), where the 128-bit bank buses leave their channels into the
band. Outside x = 40 to 140 um of the
band, no 20 um square holds more than 201. The global route's maps of the two runs hardly differ
(next section), so the global router's view does not show what the detailed router
meets at the bank buses' mouths.

.. image:: images/route_pass1_0f1c2f4.png

The picture draws the global route stage's placement and the markers of
the report above (each at least 3 um wide).

Where the wires crowd
---------------------

``scripts/square_map.py --square 20`` on the global route stage's database
(M2 tracks taken in %, 20 um squares, x across and y down, the middle band
only):

.. code-block:: text

      y     0   20   40   60   80  100  120  140  160  180  200  220  240
    160    52   58   68   83   85   92   73   74   81   82   82   77   74
    140    68   81   85   91   94   93   84   75   87   89   88   89   82
    120    72   82   87   87   93   90   86   81   87   88   86   89   75
    100    76   81   85   89   94   91   92   88   87   82   81   77   64
     80    52   68   78   84   91   95   88   90   83   77   77   82   74

The hub's band from x = 60 to 120 um holds M2 at 84 to 95% of its tracks,
where the markers lie; the cell area there is 37 to 55% of the free
area and the signal pins 990 to 1,390 per 100 um2 (the specification
budgets 1,200 in any 20 um square, Floorplan). Against the database that
run 38 routed (``37_tree_stage_and_global_route.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 37 (RTL of 99f46d9)
     - run 39 (RTL of 08be229)
   * - M2 tracks taken, most in a square
     - 95%
     - 96%
   * - squares over 80% of M2
     - 61
     - 56
   * - signal pins per 100 um2, most in a square
     - 1,385
     - 1,422
   * - squares over 1,200 signal pins per 100 um2
     - 25
     - 35
   * - cell area at the global route stage
     - 52,068 um2
     - 52,319 um2

What the hub holds. The cells whose centres lie in x = 60 to 140 um,
y = 80 to 170 um of the global route stage's database, by name (a session
that reads the database and sums masters' areas and connected signal pins):

.. code-block:: text

   numbered logic (no unit in the name)  16,553 cells  61,980 pins  1,757.7 um2
   repair_design's wire buffers (wire*)   7,157 cells  14,314 pins    887.4 um2
   repair_design's slew buffers            1,937 cells   3,874 pins    213.4 um2
   named cache flops and cells               620 cells   3,100 pins    226.0 um2
   named exchange flops and cells            369 cells   1,845 pins    134.5 um2
   clock tree                                126 cells     252 pins     33.1 um2
   others (rebuffer, hold, loader, ports)    236 cells     471 pins     32.4 um2

Repair's buffers for long wires and slew take a third of the hub's cell
area (1,101 of 3,285 um2) and 18,188 of its 85,836 signal pins: the nets
that cross the hub are buffered inside it, with the flow's slew margin
(25%, so that repair works to 120 ps, rev B's limit). Whether run 37's hub
held as many was not counted. The same count on the earlier databases of
run 39 shows where they come from:

.. list-table::
   :header-rows: 1

   * - database
     - wire buffers
     - slew buffers
     - their area (um2)
   * - after scan stitching (``3_place_scan.odb``)
     - 0
     - 0
     - 0
   * - after resize (``4_resized.odb``)
     - 4,259
     - 1,563
     - 645.6
   * - after the tree stage (``5_cts.odb``)
     - 6,926
     - 1,911
     - 1,062.1
   * - after the global route stage (``5_groute.odb``)
     - 7,157
     - 1,937
     - 1,100.8

The tree stage's repair_design adds 2,667 wire buffers to the hub. It
times with the wire figures fitted to the extraction (0.2256 fF and
0.0305 ohm per um), where resize uses the platform's (0.1733 fF and
0.0323 ohm), so its longest unbuffered wire is shorter.

Would a smaller slew margin free the hub? A session on ``4_resized.odb``
with the fitted wire figures ran repair_design alone (placement estimates,
SS and FF, nothing saved), at the flow's margin and at 10%:

.. code-block:: text

   margin 25%: 13,417 buffers added; wire and slew buffers 40,620 in all, 8,817 in the hub
   margin 10%:  8,544 buffers added; wire and slew buffers 35,747 in all, 7,774 in the hub

A margin of 10% (144 ps, above rev B's 120 ps limit) would take about a
tenth of the hub's repair buffers away, so the margin is not what fills the
hub: most of its buffers sit on nets that cross it.

Which nets. Each wire or slew buffer in the hub of ``5_groute.odb`` was
traced back through buffers to the cell that drives its net, and a
numbered driver was named by its output net (a session that walks the
database's nets):

.. code-block:: text

   exchange write registers, write_reg[slot][bit]   3,451  (2,482 from the flops, 969 from
                                                            the inverters on their outputs;
                                                            up to 11 buffers a bit)
   exchange read data to the cache, steer_data        769
   cache data to the exchange, out_data               434
   cache registers                                    478
   scan_en port                                       137
   other named nets and registers                     250
   numbered nets                                    3,575

The exchange's write registers (eight slots of 96 bits) each feed the
write selects of all eight banks (``rtl/exchange.sv``, write register and
write data select), so each of their 768 bits is a net of fanout eight
spread over the banks' channel mouths, and repair buffers it inside the
hub; the 768-bit read data and the 192-bit cache data cross the hub to the
cache and back. The numbered nets were not traced further.

Setup paths at the global route stage
-------------------------------------

A session on ``5_groute.odb`` (SS alone, placement parasitics with the
fitted wire figures, scan enable free, the flow's functional hold
exceptions) gives setup -71.6 ps, TNS -7.1 ns, 472 failing endpoints: 246
in the exchange, 41 in the register slave, 38 in the pilot extractor, 35 in
the loader, 31 in the cache and 71 at the clock-gate copies' enables.
The worst paths:

.. code-block:: text

   -71.6  smp_valid (input)          -> u_loader.ready_q_reg/D
   -61.9  u_core_reset.u_fourth      -> u_axi_regs.core_addr[2]_reg/D
   -61.1  u_core_reset.u_fourth      -> u_gate_engine.u_icg_0_0_0/ENA
   -60.0  u_core_reset.u_fourth      -> u_gate_xchg.u_icg_0_2_4/ENA
   -58.1  u_core_reset.u_fourth      -> u_gate_pilot.u_icg_2_1_0/ENA

- ``smp_valid``: the input's buffer is followed by a 100.8 ps wire to the
  loader's ready logic, then five gates; the port budget gives 550 ps after
  the reference register's clock.
- The core reset: the synchronizer's last flop is clocked at 574 ps, and its
  output passes the test bypass mux and 12 buffers of the reset's
  distribution (about 280 ps) before it reaches the register slave's launch
  condition (``core_launch``, which holds back a request while the core is
  in reset). That condition then enables about 180 registers of the core
  port (``core_addr``, ``core_wdata``, ``core_tw_word``) spread from the
  sequencer to the twiddle SRAM, through 11 more buffers (about 330 ps).
  The same reset reaches the enables of the clock-gate copies, which are
  clocked about 160 ps ahead of the registers they gate.

Neither comes from the search's mend. The core reset's paths come from its
single distribution, built by repair as a fanout tree across the die and
used as data: their remedy lies in the reset's structure (a designed
distribution from the die's centre, or a copy of the last synchronizer
stage for each region), not in repair's moves. The ``smp_valid`` path is
the west input's wire to the loader's ready logic; it was not studied
further.

Changes made during the route
-----------------------------

- ECO (804f26a): the cells that the repair leaves unchanged are locked
  while the legalizer runs, so that only new and resized cells move; and if
  the router stops with DRT-1231 among kept wires, the named pin's net
  loses its wire as well and the route starts again, at most eight times.
  The closing notes of ``signoff help closing`` report both for an ECO on a
  routed block. Neither has run yet.
- Rev B's routes (``eco/revb_route.tcl``) now run until no violation is
  left or the 64 passes are spent, as rev A's route stage does, instead of
  one pass.

Not done
--------

No routed database of this RTL exists. ECO, final database, own checks on
it, sign-off of the layout of rev A and rev B, the views, and the README's
table, for this RTL, wait for a route that converges. The next run has to
give the hub room before it is routed again: fewer of repair's buffers
for the nets that cross it, fewer cells at the bank buses' mouths, and the
core reset's distribution, which runs through the hub, laid out by design.
None of these has been tried.
