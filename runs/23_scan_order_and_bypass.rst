Hold after the clock tree: scan order and the divider's bypass
===============================================================

The clock-tree stage of the flow of e905cd2 repaired 2,443 hold endpoints
with 5,600 buffers (``22_current_flow_to_clock_tree.rst``), 3.7 times rev
B's budget of added cells, and the endpoints were not examined. This run
looked at them, found two causes, and changed the flow for both. The RTL
also changed once, for the rtl check. The design was then rebuilt from
synthesis with these changes.

What was run
------------

- Hold analysis on the tree alone of ef3304d (``TREE_ONLY=1``, the resized
  database of the flow of e905cd2, placement parasitics): OpenROAD sessions
  of one corner each and of SS and FF together, under
  ``constraints/pincer_fft.sdc`` with ``scan_en`` left free as the flow
  leaves it, with and without the flow's hold exceptions;
  ``report_checks -path_delay min -slack_max 10 -format summary`` and the
  endpoints counted by launching and capturing register group (clk_cfg's
  registers are ``u_axi_regs``) and by pin.
- The same sessions after the chains were reordered, and sessions under
  ``constraints/capture.sdc`` with buffers added on the divider mux's
  bypass input.
- The full clock-tree stage of the flow of 673e642 on the same resized
  database (the build of main), as the reference for the stage.
- ``signoff run signoff/pincer_fft.toml --only rtl`` on an unplaced
  database of the synthesis of the RTL of 99f46d9, made as in
  ``19_register_names_kept.rst``; ``make bench`` and ``make coverage`` on
  that RTL.
- ``make pnr`` and ``make groute`` with 6 and 8 threads in a worktree of
  the flow, from synthesis: b511fa0 to resize, then the clock-tree stage of
  e6305b7 (stopped after its repair, see below) and of 667fe73, which went
  on to global routing.

Causes
------

Endpoints with less than the flow's 10 ps hold margin on the tree of
ef3304d, in a session of FF alone with the flow's exceptions:

.. list-table::
   :header-rows: 1

   * - launch to capture, pin
     - endpoints under 10 ps
     - of them negative
   * - clk_core to clk_core, scan input
     - 1,945
     - 854
   * - clk_cfg to clk_core, scan input
     - 95
     - 95
   * - clk_cfg to clk_core, data
     - 154
     - 138
   * - input ports to clk_core, data
     - 177
     - 85
   * - clk_core to clk_core, data
     - 32
     - 9

1. Scan order. The stitch orders each chain by location before the tree
   exists, so neighbours hang on different leaves: 13,921 of the 18,660
   neighbour pairs had different clock nets. A shift path is a flop's QN
   straight into the next flop's SI, about 30 ps at FF, which covers little
   skew.
2. The 55 ps of hold uncertainty that the flow put on clk_cfg-to-clk_core
   paths, because in the test modes the mux's bypass input skips the
   divider's flop and inverter and clocks clk_cfg's registers early. Those
   254 endpoints needed about 7 ns of added delay at FF.

In the session of SS and FF together, the clk_cfg-to-clk_core data paths
also read 162 endpoints short at SS, needing 11 ns in all, where a session
of SS alone had none under 10 ps: the early clk_cfg latency up to the
divider is taken from FF at both corners (the worst, -145.6 ps at SS,
launches from ``u_axi_regs.twiddle_stage[81]_reg`` with the spine at FF's
123.5 ps while the capture side sees SS's 203.8 ps). Buffers that meet FF
give about twice their delay at SS, so this mostly rides on the FF repair;
it was left as it is.

Changes
-------

- ``flow/scan_reorder.tcl``, called by the clock-tree stage once the tree
  is built: each chain keeps its flops and ports; its flops are grouped by
  the clock net at their clock pin, each group placed at its first member
  in the stitch's order, members in that order, and clk_cfg's groups last,
  so that a chain crosses between the clocks once, from clk_core into
  clk_cfg. It writes ``build/pnr/scan_chains_cts.txt``, which the scan
  shift check of ``make signoff`` reads. Buffers that fed only an old shift
  path are removed.
- ``flow/cts.tcl``: four BUFx2 on the mux's bypass input stand for the
  divider's flop and inverter. In capture mode, sessions of one corner:

  .. list-table::
     :header-rows: 1

     * - clk_cfg register (``u_axi_regs.chan_cfg[6]_reg``)
       - FF
       - SS
     * - functional mode
       - 340.2 ps
       - 563.9 ps
     * - capture mode, no bypass buffers
       - 290.8 ps
       - 453.8 ps
     * - capture mode, four BUFx2
       - 340.2 ps
       - 551.6 ps

  The flow's hold uncertainty on clk_cfg-to-clk_core paths goes from 55 to
  20 ps (``functional_hold_exceptions``).
- RTL (99f46d9): lanes 0 and 1 of the loader's write enables and of the
  pilot extractor's read enables are constants. They were registers
  without a reset that only ever loaded 1, which synthesis tied to 1, and
  the rtl check found 83 registers behind them that differ. The bench
  passes 15 of 15 on the new RTL, coverage is 99.0% of lines and 98.3% of
  branches, and the rtl check on the synthesized netlist passes 7 of its 8
  items; the eighth fails only because ``signoff/pending`` still listed the
  rtl check (``nothing fails under the pending row pincer_fft:rtl: remove
  the row``). Its notes: compared with ``scan_en`` and ``test_mode`` at 0,
  scan outputs not compared, and 31 of 58,933 compare points rest on
  20,000 random cycles rather than a proof.

The first reorder placed each group at its members' mean position. A
clock net with flops in both halves of a strip then sat at the chain's
turn, and the chain ran to it and back: the clock-tree stage of e6305b7
buffered 660 nets with 4,610 buffers. With the group at its first member
(667fe73) the chains measure 64,890 um from flop to flop against 125,142
um as stitched.

Results
-------

Tree alone of ef3304d, FF alone, endpoints under 10 ps: scan inputs from
2,040 to 380 with the reorder (SS alone: 479 to 76).

Clock-tree stage, in the flow's view (SS and FF in one session):

.. list-table::
   :header-rows: 1

   * - figure
     - flow of 673e642, RTL of d6d8c45
     - flow of e6305b7 (mean position), RTL of 99f46d9
     - flow of 667fe73, RTL of 99f46d9
   * - neighbours on different clock nets (of 18,660)
     - 13,921 (no reorder)
     - 14,182 to 2,721
     - 14,182 to 2,721
   * - repair_design buffers (nets)
     - 2,826 (186), with 1,275 on shift paths from resize
     - 4,610 (660)
     - 3,279 (353)
   * - hold endpoints and hold buffers
     - 2,428 and 4,147
     - 681 and 861
     - 734 and 922
   * - setup WNS at SS after repair
     - -2.4 ps
     - +7.0 ps
     - +8.7 ps
   * - hold WNS at SS / FF
     - +21.5 / +9.8 ps
     - +11.0 / +9.8 ps
     - +11.0 / +9.9 ps
   * - area (um2, macros included)
     - 51,184
     - not read
     - 50,929

The database of 667fe73 after the tree, read in sessions of one corner
each without the flow's exceptions: functional mode worst hold +5.6 ps at
FF and +12.8 ps at SS (``scan_en`` free); capture mode at FF -22.3 ps on 71
endpoints, all AXI inputs into clk_cfg's registers and the two reset
synchronizer pins; shift mode at FF -2.2 ps on 13, the same inputs. The ECO
stage's test-mode round repairs under the capture constraints.

Clock report of that database (``scripts/clock_report.py``, placement
parasitics):

.. code-block:: text

   corner ss, parasitics placement
     clk_core: 18235 registers, insertion 451.7 to 556.8 ps (max 350) MISS
     clk_core: skew 105.1 ps (max 80) MISS
     clk_cfg: 441 registers, insertion 578.7 to 583.6 ps (max 420) MISS
     clock transition 91.2 ps at clkbuf_leaf_832_clk_eq/A (max 80) MISS
   corner ff, parasitics placement
     clk_core: 18235 registers, insertion 308.1 to 384.0 ps (max 350) MISS
     clk_core: skew 75.9 ps (max 80) pass
     clk_cfg: 441 registers, insertion 349.4 to 353.4 ps (max 420) pass
     clock transition 87.2 ps at clkbuf_leaf_832_clk_eq/A (max 80) MISS
     SRAM u_exchange.g_bank[0].bank.u_ram: clock 308.7 ps, earliest of 106 launching registers 334.8 ps, lead 26.1 ps (min 30) MISS

Every other SRAM leads by 30.0 ps or more at FF. Bank 0's SRAM reached
the top of the exchange's branch three levels up with 41.7 ps of lead in
the flow's view, and its tap buffer then clocks it later.

Two changes for the clock transition and bank 0's lead were tried on the
tree alone of the same resized database (``TREE_ONLY=1``, then the clock
report) and not taken:

.. list-table::
   :header-rows: 1

   * - tree alone
     - skew SS / FF
     - insertion SS
     - clock transition
     - SRAM leads under 30 ps at FF
   * - stage as committed (667fe73; from its full stage)
     - 105.1 / 75.9 ps
     - 451.7 to 556.8 ps
     - 91.2 ps
     - bank 0 (26.1 ps)
   * - clock wires over 70 um buffered, not 90
     - 123.5 / 79.4 ps
     - 523.8 to 647.3 ps
     - 70.6 ps
     - banks 0, 1, 3 (20.3 to 29.1 ps)
   * - no tap where it took an SRAM under its lead, and tree nets over 75 ps
       at their sinks split in two by a new buffer
     - 120.1 / 86.5 ps
     - 451.7 to 571.8 ps
     - 72.8 ps
     - banks 0, 1 (23.8 and 29.2 ps)

The tap's buffer takes the SRAM's long wire off the tree net; without it
that net reached 152 ps, and the split then put the SRAM behind one more
buffer. The code of the second variant is on the branch
``exp-clock-split``; the first is the setting ``clock_wire_max``.

Synthesis of 99f46d9: 135,112 logic cells and 18,677 flops in the flat
netlist. Resize: setup +18.8 ps at SS, 49,757 um2.

Global and detailed routing
---------------------------

``make groute`` (8 threads) and ``make route DROUTE_END_ITER=1`` (10
threads, two router passes) on the same build, flow of 667fe73:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of d6d8c45, flow of ba03af0 (``21_rebuild_to_detailed_route.rst``)
     - RTL of 99f46d9, flow of 667fe73
   * - global route overflow, M2 / M3 / M4 usage
     - 0, 47.9% / 40.4% / 35.1%
     - 0, 49.5% / 42.3% / 37.1%
   * - global wire length
     - 2.593 m
     - 2.611 m
   * - setup WNS at SS after global route, before / after repair (flow's view)
     - not comparable (-300.6 ps after repair, behind the tree stage's hold buffers)
     - -79.3 ps / +8.3 ps
   * - hold WNS at SS / FF after repair (flow's view)
     - +11.9 / +9.1 ps
     - +17.3 / +9.7 ps
   * - buffers added by the stage's repair (slew and capacitance, hold)
     - not read
     - 1,638 in 890 nets, 327
   * - area after global route (um2, macros included)
     - not read
     - 51,131
   * - router's count after pass 1 / pass 2
     - 81,224 / 35,122
     - 79,467 / 32,426
   * - markers in the report after two passes
     - 28,874
     - 27,642
   * - of them west of x = 40 um
     - 58%
     - 1.9%
   * - detailed route time
     - 49 min
     - 33 min

Markers after two passes (``route_drc.rpt``), by type and layer, the
largest: end-of-line keep-out 3,921 on M2 and 3,808 on M4, metal spacing
2,700 on M3, shorts 2,285 on M4 and 2,160 on M2. By 40 um square (x
across, y up; counts):

.. code-block:: text

   y\x     0    40    80   120   160   200   240   280   320   360
    240     0     0     1     0     5     0    16    12     0     0
    200    17    15    21     1    23     0    36   179   195    68
    160    44   548   634    20    12     6   101   350   154    26
    120   386  3268  2861   467   187    84  1013  3776  1908    41
     80    39   955  1228  1081   577   355  2818  1563   772    62
     40    51    11    17     2     9     0  1011   136   147    53
      0     0     2    20     8    26     0   165     8    51     0

The density cap has taken the markers out of the west column (58% of
them there before, 1.9% now) but their total fell only 4%: they now stand
in the band just east of it (x 40 to 120 um, y 120 to 160 um) and in the
east block (x 240 to 360 um, y 40 to 160 um). The global route's squares
(``scripts/square_map.py`` on the database after global routing, 20 um
squares) show why in the east block: 50 to 68% of the area outside the
macros is cells there and 1,300 to 1,800 signal pins per 100 um2, against
30 to 43% and 800 to 1,100 in the band; M2 has 87 to 96% of its tracks
taken in both. The focus areas of ``18_west_congestion.rst``:

.. code-block:: text

   square (um)             cells  area  pins          M2          M3          M4          M5          M6          M7
   x 2-40, y 140-180        2762    22   598     76 (18)     67 (11)     28 ( 2)     37 ( 2)     26 ( 0)     25 ( 3)
   x 2-60, y 80-100         2827    32   806     81 (15)     76 ( 9)     27 ( 0)     42 ( 3)     20 ( 1)     26 ( 3)
   x 80-240, y 100-140     18370    35   872     89 (31)     69 ( 3)     76 (12)     34 ( 0)     77 (25)     26 ( 1)

(``18_west_congestion.rst`` read 93% (52) and 90% (41) on M2 and M3 in the first square.)

.. image:: images/route_667fe73.png

The picture (``flow/picture.tcl`` and ``scripts/layout_picture.py`` with
the router's report) shows the markers in red over the middle band west of
the centre and over the east block of multipliers, butterfly adders and
equalizer.

Scan shift on the routed database
---------------------------------

``scripts/scan_shift.py`` on the database after the two router passes,
with the chains that the clock-tree stage wrote
(``build/pnr/scan_chains_cts.txt``):

.. code-block:: text

   PASS chain 7 of 2333 flops, 2342 bits shifted
   scan_shift: PASS, 8 chains

With the stitch's order (``build/pnr/scan_chains.txt``) on the same
database it fails, as it should: ``scan_shift: FAIL, 14025 problems``.

ECO
---

``make eco DROUTE_END_ITER=1 NUM_THREADS=10`` on the two-pass route. The
functional round read the extracted SPEF:

.. code-block:: text

   eco (func): before
   ss: setup WNS -46.5 ps, TNS -2304.9 ps; hold WNS 0.4 ps, TNS 0.0 ps
   ff: setup WNS 149.3 ps, TNS 0.0 ps; hold WNS -13.9 ps, TNS -287.4 ps

repair_design found 1,686 slew violations and inserted 1,593 buffers in
1,298 nets; repair_timing took setup at SS from -46.5 to +0.2 ps (217
endpoints, 254 cells resized, worst at the start ``u_loader.fold_or[1]_reg``)
and hold from -13.9 to +10.0 ps with 363 hold buffers (407 endpoints), all
on placement-free estimates of the repaired nets; legalization moved
cells by 36.1 um at most. That is 1,956 cells and 11,233 nets to route
again (33,782 nets on the build of ``21_rebuild_to_detailed_route.rst``,
where setup started at -410.3 ps). The incremental global route of those
nets then ran for 1 h 55 min on one core without finishing, and the run was
stopped by hand to free the machine for the placement experiment of
``24_placement_density.rst``. Its detailed routing, the test-mode round,
``final``, GDS and sign-off did not run on this build.
