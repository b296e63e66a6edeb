Global routing of the frozen RTL
================================

The global-route stage (``flow/groute.tcl``) ran on the clock-tree
database of commit f6c3dc0 (``09_clock_tree_rework.rst``) at commit
d87581c, with 8 threads, in 1 hour 38 minutes. Figures are the flow's own
view: SS and FF in one session, global-route parasitics, ``scan_en`` free.

Global route
------------

M2 and M3 now give up 0.3 and 0.2 of their capacity, against 0.15 and 0.05
before, to leave detailed routing room for pin access; M4 and M6 keep all
of theirs, for the SRAM pin channels. The router needed ten extra rounds
and then had no overflow, in 12 minutes::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1756769    788412   44.88%      0 / 0 / 0
   M3      2534824    962121   37.96%      0 / 0 / 0
   M4      2567027    754463   29.39%      0 / 0 / 0
   M5      2572113    438366   17.04%      0 / 0 / 0
   M6      2366720    522420   22.07%      0 / 0 / 0
   M7      2112361     96849    4.58%      0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 2382450 um

Repair
------

With the routes' parasitics, setup at SS read -204 ps. The repair took
most of the stage: ``repair_design`` found 1,203 slew violations and
inserted 2,186 buffers in 35 minutes; ``repair_timing -setup`` then
reached +10.0 ps with 874 resized cells and 107 buffers; the hold repair
found 937 endpoints and closed them with 518 buffers. Hold from
``clk_core`` into ``clk_cfg`` was left out of it (``09_clock_tree_rework.rst``).
On the trial netlist (``08_clock_tree_and_global_route.rst``) the same
repair had inserted 2,757 hold buffers, most of them for those phantom
misses. Legalization and the incremental route of the changed nets then
took 51 ps of setup back. No antenna violation was found.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - setup TNS at SS (ns)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
   * - after global route
     - -204.1
     - -21.4
     - -101.2
     - -191.4 (with the phantom misses)
   * - after repair, incremental route and antennas
     - -41.3
     - -0.39
     - +9.7
     - +9.1 (without hold into ``clk_cfg``)

The same database read in sessions of one corner, with placement
parasitics, gave hold WNS -20.0 ps at FF (TNS -0.51 ns, on scan inputs
such as ``u_exchange.read_reg[0][12]_reg/SI``) and +7.5 ps at SS, and the
worst hold into ``clk_cfg`` was +14.0 ps at FF. So hold at FF is not
closed yet; the parasitics of that check differ from the repair's. Only
237 of the 18,393 steps of the scan chains go from one clock branch to
another (a scratch count on the clock-tree database), so these misses come
from the skew inside a branch, between chain neighbours on different leaf
buffers, not from the chains crossing the unit gates.
