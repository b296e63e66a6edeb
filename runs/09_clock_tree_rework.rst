Clock tree rework
=================

The frozen RTL (commit ef498d6) was built again from synthesis on a new
machine, with 8 threads: synthesis, floorplan, scan, placement and resize
took 33 minutes and gave the same outline (379.080 x 252.720 um, 45.91%).
The clock tree was then judged on its own, before any repair, by running
the clock-tree stage with ``TREE_ONLY=1`` from copies of the flow scripts
on the placed and resized databases. Figures are at SS with placement
parasitics and the M5 wire estimate of the clock nets, in the flow's view.

.. image:: images/cts_f6c3dc0.png

Where the insertion delay goes
------------------------------

A trace from a late register of the exchange branch up to ``clk_core``
showed the tree zigzagging along the west column::

   clock_spine_4            BUFx16f  (191.7, 128.5)  out 205.2 ps
   u_gate_xchg.u_icg        ICGx4    (201.7, 130.5)  out 346.6
   clkbuf_0_clk_xchg        BUFx12f  ( 29.1, 128.4)  out 446.9
   clkbuf_1_1_0_clk_xchg    BUFx12f  ( 30.0, 162.5)  out 471.9
   clkbuf_2_3_0_clk_xchg    BUFx12f  ( 30.0, 205.7)  out 497.9
   clkbuf_2_3_1_clk_xchg    BUFx12f  ( 30.0, 251.6)  out 524.0
   wire17                   BUFx12f  ( 30.1, 196.3)  out 557.9
   clkbuf_4_15_0_clk_xchg   BUFx12f  ( 30.0, 103.6)  out 604.3
   ...
   clkbuf_leaf_443_clk_xchg BUFx8    (261.0, 129.1)  out 789.6

Most branch points of a tree that spans the core fall on the macro rows.
The tree builder moves them off the macros, and with only the west column
in reach, 13 levels ran up and down it. The spine itself reaches the core
centre at 205 ps at SS (about 38 ps for each 78 um step), so the 350 ps
insertion target leaves 145 ps at SS for the gate and the whole tree below
it. We don't expect to meet it at SS with this spine; at FF the spine
takes about 135 ps.

Changes
-------

* The tree builder runs with ``-no_obstruction_aware``. Its branch points
  stay on the macros, which are only 17 to 33 um wide, and legalization
  moves them into the next pin channel.
* The free registers (479) get a buffer of their own beside the unit gates,
  so that the top tree drives six heads in one row and every branch
  starts at the core centre. The stage prints each head's arrival span.
* ``repair_clock_nets`` buffers clock wires only above 150 um. At 80 um it
  buffered 29 wires on branches that were already late, and RSZ-0065 says
  a buffer on a wire under 151 um only adds delay.
* Each stage runs from a copy of its script. OpenROAD reads the script as
  it goes, and an edit during the first clock-tree run turned a line into
  an unknown flag (STA-0562) after 23 minutes.

Tried and dropped:

* Delay buffers ahead of the early heads, in passes, until the middles of
  the heads' spans met. Each buffer loads the shared root net, so every
  head moved and the passes chased a rising target (725, 735, 743, 750 ps)
  while the spread inside each branch (100 to 200 ps) stayed.
* ``-balance_levels``: the same arrivals to the tenth of a picosecond.
* Larger clusters (30 sinks, 60 um) with BUFx16f and BUFx24 in the list:
  463 to 624 ps, worse.
* Each SRAM's buffer at the driver of its tap net instead of beside the
  macro: the long wire then hangs on that buffer, and leads fell to
  -68 ps at SS.

.. list-table:: Tree alone, legalized, SRAMs not hung (SS)
   :header-rows: 1

   * - tree
     - database
     - register arrival (ps)
   * - obstruction-aware, as at ef498d6 plus the free head
     - placed
     - 571 to 846 (before legalization)
   * - ``-no_obstruction_aware``
     - placed
     - 471 to 580 (before legalization)
   * - ``-no_obstruction_aware``
     - resized
     - 456 to 580

The clock-tree stage
--------------------

The whole stage (tree, SRAMs, repair) at commit f6c3dc0 took 28 minutes.
``scripts/clock_report.py`` on its database, each corner in a session of
its own::

   corner ss, parasitics placement
     clk_core: 18409 registers, insertion 462.8 to 595.0 ps (max 350) MISS
     clk_core: skew 132.2 ps (max 80) MISS
     clk_cfg: 441 registers, insertion 581.2 to 587.0 ps (max 420) MISS
     clock transition 147.3 ps at clkbuf_leaf_166_clk_eq/A (max 80) MISS
   corner ff, parasitics placement
     clk_core: 18409 registers, insertion 318.0 to 419.9 ps (max 350) MISS
     clk_core: skew 101.9 ps (max 80) MISS
     clk_cfg: 441 registers, insertion 350.7 to 355.1 ps (max 420) pass
     clock transition 149.3 ps at clkbuf_leaf_166_clk_eq/A (max 80) MISS
   clock_report: 7 MISSES

Every SRAM now leads its launching registers by 34 to 89 ps at FF, where
two were under 30 ps before. The skew at SS fell from 142 to 132 ps; at FF
it rose from 96 to 102 ps. What is left is inside the branches: in each,
some registers far from the bulk of their unit hang on long branch wires
and arrive 30 to 60 ps after the rest. In the tree alone, 6,169 of the
equalizer's 6,470 registers arrived between 470 and 520 ps and 300
between 530 and 550 ps. The clock transition miss is one such wire.

.. list-table:: After the clock-tree stage (flow's view)
   :header-rows: 1

   * - tree
     - setup WNS at SS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold TNS at FF (ns)
   * - ef498d6 tree (``08_clock_tree_and_global_route.rst``)
     - -14.1
     - -87.3
     - -184.4
     - -16.2
   * - f6c3dc0, SS and FF in one session
     - -19.2
     - -93.2
     - -194.9
     - -19.5
   * - f6c3dc0, FF alone
     -
     -
     - -42.4
     - -4.5

Hold at FF in the flow's session is not what sign-off sees
----------------------------------------------------------

The repair after the tree inserted 566 hold buffers and stopped at
-195.5 ps (RSZ-0064), on ``u_axi_regs.twiddle_stage[48]_reg/SI``, a
``clk_cfg`` register fed from a ``clk_core`` register in its scan chain.
The same database in a session with FF alone gave -42.4 ps, and its
``clk_cfg`` group's worst hold slack was +14.0 ps. With SS and FF in one
session, OpenSTA gives ``clk_cfg`` the SS latency up to the divider at FF
too, so hold from ``clk_core`` into ``clk_cfg`` reads about 200 ps short.
The repair after the tree of ``08_clock_tree_and_global_route.rst`` chased
the same phantom misses. The repair at global route now leaves hold from
``clk_core`` into ``clk_cfg`` alone (``flow/groute.tcl``, with the reason);
the paths the other way read optimistic in such a session, and are judged
by sign-off, which times one corner at a time. The real hold misses at FF
(-42 ps) are scan inputs in the equalizer's grid registers, whose chain
neighbours sit on other branches.

Next change: an isolating buffer for each SRAM
----------------------------------------------

Hanging the SRAMs on the register tree adds each macro's long clock wire
to a tree net, and slows every register below that net: in the tree-only
run of the flow at f6c3dc0 on the resized database, the equalizer's latest
register moved from 544 to 595 ps at SS when the SRAMs were hung. A trial
from copies of the scripts gave each SRAM two buffers instead of one: one
at the tap net's driver, so that the tree net sees only a buffer input,
and one beside the macro, so that the long wire drives only a buffer input.
Tree alone, legalized, SRAMs hung, SS:

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - register arrival (ps)
     - SRAM lead at SS (ps)
   * - one buffer beside the macro (flow at f6c3dc0)
     - 463 to 595
     - 61 to 136
   * - one buffer at the tap and one beside the macro
     - 460 to 576
     - 59 to 124
   * - clusters of 20 sinks and 30 um, one buffer beside the macro
     - 439 to 588
     - 56 to 118

The two-buffer form takes 16 ps off the skew at SS (132 to 116 ps), and
what is left comes from the loader's and the free registers' branches. It
is not in the flow yet, because the stage change would send the database
now in detailed routing back to the clock tree.
