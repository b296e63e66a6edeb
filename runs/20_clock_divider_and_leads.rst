Clock divider placement and SRAM leads
======================================

The RTL of d6d8c45 was built again from synthesis with the flow of ba03af0
(8 threads). Synthesis, placement and resize repeated the earlier run to the
picosecond (setup WNS -54.7 ps at SS, 49,171 um2 with macros). The clock tree
was then judged on its own with ``TREE_ONLY=1``, from copies of the flow
scripts on that resize database, and ``scripts/clock_report.py`` was run on
each result (one session a corner, placement parasitics, clock wires
estimated on M5). No repair followed these trees, so the figures are not
those of a full clock-tree stage.

.. image:: images/cts_tree_a7f18a9.png

The picture is the tree alone with the settings of commit a7f18a9, one
colour per unit.

The divider's mux
-----------------

The latest clk_cfg register of the tree alone was 818 ps behind clk_core at
SS. Its clock path::

   clock_spine_431827/Y          BUFx16f    207.3 ps
   u_clock_divider.u_flop/QN     DFFHQNx1   282.8
   u_clock_divider.u_phase_inv/Y INVx1      469.4   slew 523.7, 33.3 fF
   u_clock_divider.u_mux/Y       AO22x2     658.8

The tree stage places the divider's flop, inverters and mux in the gate row
at the core centre, and ``clock_tree_synthesis`` then moved the mux, which
is the source of clk_cfg, to (271.2, 235.6) um, next to the AXI registers
that it clocks. A probe before and after the tree builder showed the move.
The two INVx1 outputs that feed the mux (``phase_q`` and ``test_mode_n``)
then crossed 190 um of the core. That is the 485 ps slew on
``u_clock_divider.u_mux/B2`` that sign-off's electrical check reported on
the routed database of 55e7d6d, which repair never buffers because the net
is part of a clock path.

The mux is now held ``FIRM`` while the tree is built (commit 57c3668). With
it in the row, clk_cfg's insertion on the tree alone fell from 800 to 818 ps
to 573 to 579 ps at SS, and from 442 to 453 ps to 347 to 351 ps at FF. What
is left at SS is the spine (207 ps), the flop (85 ps) and five wire buffers
between the mux and the root of clk_cfg's tree near the AXI registers
(about 120 ps). The 420 ps target is met at FF and missed at SS.

SRAM leads
----------

The stage hangs each SRAM on the register tree and moves its buffer up a
level while it leads its earliest launching register by less than
``sram_lead`` in the flow's view, which holds SS and FF in one session. With
55 ps and four passes, three SRAMs led by only 19.0 to 25.0 ps at FF in a
session of FF alone, about 20 ps less than the flow's view. With 85 ps and
six passes (commit a7f18a9) every SRAM leads by 47.5 to 74.6 ps at FF.

Clock transition
----------------

The worst clock transition is at a leaf buffer of the loader's branch
(``clkbuf_leaf_35_clk_loader/A``, 136 ps), at the end of a long branch wire,
since the loader sits in the west column and its gate at the core centre.
Lowering the wire length at which ``repair_clock_nets`` buffers a clock net
met the transition target but cost insertion and skew. At 70 um it also
buffered the spine, whose steps are 78 um. We kept 150 um.

.. list-table:: Tree alone, placement parasitics
   :header-rows: 1

   * - tree
     - clk_core insertion SS (ps)
     - clk_core skew SS / FF (ps)
     - clk_cfg insertion SS / FF (ps)
     - transition SS (ps)
     - SRAM lead at FF (ps)
   * - flow of ba03af0
     - 465.3 to 817.8
     - 352.5 / 138.4
     - 818 / 453
     - 136.3
     - not run on this tree
   * - mux held in the row
     - 457.1 to 578.9
     - 121.8 / 88.4
     - 579 / 351
     - 136.3
     - 19.0 to 115.5, 3 under 30
   * - and ``sram_lead`` 70, four passes
     - 457.1 to 578.9
     - 121.8 / 88.4
     - 579 / 351
     - 136.3
     - 28.2 to 74.6, 2 under 30
   * - and ``sram_lead`` 85, six passes
     - 457.1 to 578.9
     - 121.8 / 87.3
     - 579 / 351
     - 136.3
     - 47.5 to 74.6
   * - and clock wires over 90 um buffered
     - 457.1 to 592.5
     - 135.4 / 94.3
     - 579 / 351
     - 81.7
     - not compared
   * - and clock wires over 70 um buffered
     - 533.4 to 697.3
     - 163.9 / 104.9
     - 651 / 381
     - 72.7
     - all over 30

In every row, clk_core's latest register is a clk_cfg register: the report's
query for clk_core also returned the 441 clk_cfg registers, which put the
divider into clk_core's insertion and skew. The report now counts each of
them for clk_cfg alone (commit of this record). On the tree of the fourth
row it then gives 17,938 clk_core registers at 457.1 to 568.1 ps at SS, a
skew of 111.0 ps at SS and 87.3 ps at FF, and 309.5 to 396.8 ps at FF. The
first row's SRAM leads were not reported on the tree alone; after the full
clock-tree stage of the same flow they were 19.0 to 115.5 ps at FF.

Hold repair at the clock-tree stage
-----------------------------------

After global routing of this run, the worst setup path in the flow's view
was -300.6 ps at SS (-84.7 ps in a session of SS alone with placement
parasitics), from ``u_sequencer.core_ack_reg`` in clk_core to
``u_axi_regs.core_tw_word[29]_reg`` in clk_cfg. It carried 11 ``hold*``
buffers, all that the clock-tree stage had inserted: that stage repaired
hold without the exception that global route and the ECO take for the
two-corner latency of clk_cfg, started from that path, and stopped with
RSZ-0064. The three stages now call one procedure for the exceptions
(commit f1bd0a0).

Not run
-------

None of these changes has been through a full clock-tree stage, global
routing or sign-off yet. The insertion target of 350 ps for clk_core and the
80 ps skew target are still missed at SS.
