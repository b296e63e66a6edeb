Current flow to the clock tree
==============================

The RTL of d6d8c45 was built with the flow of e905cd2, which has the
synthesis of ``19_register_names_kept.rst``, the density cap of
``18_west_congestion.rst`` and the clock-tree changes of
``20_clock_divider_and_leads.rst``: ``make place-check early`` and then
``make groute`` with 4 threads. The CI part (floorplan and scan check,
scan shift, four-state reset, early sign-off) passed on its placement.

.. list-table::
   :header-rows: 1

   * - stage
     - flow of ba03af0 (``21_rebuild_to_detailed_route.rst``)
     - flow of e905cd2
   * - logic cells and flops after synthesis
     - 134,588 and 18,380
     - 135,254 and 18,677
   * - setup WNS / TNS at SS after resize (ps / ns)
     - -54.7 / -0.44
     - +20.0 / 0
   * - cells and area after resize (um2, taps included)
     - 176,509 and 22,227
     - 180,283 and 22,769
   * - SLVT share after resize
     - 6.9%
     - 6.2%
   * - setup WNS at SS after the tree, flow's view (ps)
     - -53.7
     - -28.6
   * - hold WNS at SS / FF after the tree, flow's view (ps)
     - -120.4 / -216.7
     - +18.5 / +9.9
   * - hold buffers of the clock-tree stage
     - 11 (stopped with RSZ-0064)
     - 5,600 for 2,443 endpoints
   * - area after the tree (um2, macros included)
     - 50,728
     - 51,283

With the clk_cfg exception the stage's hold repair no longer stops on the
two-corner path, and it repaired all 2,443 endpoints, from -172.1 ps
(``u_butterfly.fetch.mem_wdata[119]_reg/SI``). The first and last
endpoints that the repair reported are scan inputs, which the flow times
with ``scan_en`` free; the others were not listed or read. In the flow of
ba03af0 these endpoints were left to the repair at global route. Whether
every buffer is needed was not checked: 5,600 buffers is 0.8% of the area,
but it is 3.7 times rev B's budget of added cells.

The clock report of the database after the tree (``make clock``, one
session a corner, placement parasitics):

.. code-block:: text

   corner ss, parasitics placement
     clk_core: 18235 registers, insertion 462.1 to 589.1 ps (max 350) MISS
     clk_core: skew 127.0 ps (max 80) MISS
     clk_cfg: 441 registers, insertion 563.8 to 573.8 ps (max 420) MISS
     clock transition 183.9 ps at u_butterfly.fetch.mem_we_reg/CLK (max 80) MISS
   corner ff, parasitics placement
     clk_core: 18235 registers, insertion 316.3 to 420.8 ps (max 350) MISS
     clk_core: skew 104.5 ps (max 80) MISS
     clk_cfg: 441 registers, insertion 339.8 to 346.1 ps (max 420) pass
     clock transition 184.1 ps at u_butterfly.fetch.mem_we_reg/CLK (max 80) MISS
     SRAM leads 58.8 to 117.4 ps, all 14 pass (min 30)

Every SRAM now leads its launching registers by at least 58.8 ps at FF,
and clk_cfg meets its target at FF. The worst clock transition is worse
than on the tree alone (136.3 ps): it sits on a register of the twiddle
fetch, whose SRAM was hung one level up, on the engine gate's own output
net. A hung SRAM's buffer loads the tree net that it is moved to with the
long wire to its clock pin, and the other sinks of that net then see the
slew. A buffer at the tap, ahead of that wire, is the change that this
points to.

Buffers at the SRAM taps
------------------------

The register on the worst transition, ``u_butterfly.fetch.mem_we_reg`` at
(164.9, 253.7) um, hangs directly on a branch net of the engine's tree
(``clknet_5_11__leaf_clk_engine``), whose driver stands 135 um away at
(214.8, 168.3) um and whose other sinks are six leaf buffers. That net
carries no SRAM, so the paragraph above guessed wrong about this pin.

Each hung SRAM's buffer now gets a second buffer at its tap, beside the
driver of the tree net that it was moved to, so that the long wire to the
SRAM hangs on its own buffer. On the tree alone (``TREE_ONLY=1`` on the
resize database of this build, clock report with placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core insertion SS / FF (ps)
     - clk_core skew SS / FF (ps)
     - clock transition (ps)
     - SRAM lead at FF (ps)
   * - flow of e905cd2
     - 462.1 to 589.1 / 316.3 to 420.8
     - 127.0 / 104.5
     - 183.9
     - 58.8 to 117.4
   * - with buffers at the taps
     - 462.1 to 563.1 / 316.3 to 401.1
     - 101.0 / 84.8
     - 183.9
     - 30.4 to 98.9

   * - and clock wires over 90 um buffered
     - 462.1 to 556.6 / 316.3 to 387.4
     - 94.5 / 71.1
     - 101.9
     - 33.4 to 98.9

The tree alone gave the same figures as the full clock-tree stage for the
flow of e905cd2. The taps took 26 ps off the skew at SS and 20 ps at FF,
since the registers that share a net with a hung SRAM's wire no longer
wait for it. The lead loop runs before the taps are added, so each SRAM
lost about 20 ps of lead, and bank 0 then led by only 30.4 ps at FF.

With the taps in, buffering every clock wire over 90 um rather than 150 um
also took the long branch wire off ``mem_we_reg``: the worst transition fell
to 101.9 ps (a leaf buffer of the equalizer), and the skew at FF met its
80 ps target. On the tree of ``20_clock_divider_and_leads.rst``, without
taps, the same setting had added skew. Both changes are in the flow now
(eb0623f and the commit of this table).

Not run
-------

Global routing of this build was running when this record was written.
No router pass, ECO or sign-off has run on it.
