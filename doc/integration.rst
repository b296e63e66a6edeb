Integration notes
=================

Pincer-FFT is handed to chip integration as one hardened block. ``make
views`` builds every view from the final database into
``build/pnr/views/`` and checks them with ``scripts/check_views.py``.

.. list-table:: Views
   :header-rows: 1

   * - file
     - content
   * - ``pincer_fft.gds``
     - layout, streamed from the final DEF with the platform's layer map
   * - ``pincer_fft.v``, ``pincer_fft_pg.v``
     - final netlist, without and with supplies, taps and fill
   * - ``pincer_fft.lef``
     - abstract: pins, and every used layer blocked over the outline
   * - ``pincer_fft_ss.lib``, ``pincer_fft_ff.lib``, ``pincer_fft_tt.lib``
     - timing model of the functional mode, one corner each
   * - ``pincer_fft_ss.spef`` and the others
     - extracted parasitics, one file for each model
   * - ``pincer_fft.sdc``
     - the block's functional constraints as the timer writes them, in ps and fF
   * - ``pincer_fft_pins.txt``
     - pin order: port, direction, edge, layer and location in um

Pins and supplies
-----------------

Sample pins are on the west edge and cell pins on the east edge, on M4 and
M6. AXI4-Lite, ``axi_phase`` and the offset report are on the north edge
over the east column, and test ports and resets on the south edge, on M5
and M7. ``clk_core`` enters at the southwest corner. The M9 straps are the
block's ``VDD`` and ``VSS`` pins, about 20 um apart; the top joins them from
its own grid. Nothing of the top may route over the block.

Timing model
------------

Each corner's model is written in an OpenROAD session that holds only that
corner. With several corners loaded, the FF model took the SS
clock-to-output delays, which would hide hold misses at the top. The
models are written from a copy of the SDC without ``set_driving_cell``,
which would otherwise add the clock port's driver to every arc; the
hand-off SDC keeps the driving cells. ``scan_en`` and ``test_mode`` are
held at 0, so the models are of the functional mode only. The port budgets
are those of the interface document's port table.

The block's clock latency is inside the models' clock-to-output and setup
figures, and the top's tree should be balanced to it. At the clock-tree
stage the registers' latency from ``clk_core`` was 463 to 595 ps at SS and
318 to 420 ps at FF (``runs/09_clock_tree_rework.rst``); the routed figure
replaces it once the final database exists.

Status
------

The views have been built only from placed test copies so far, not from a
routed database, and the block is not signed off (see the README). Rev B
views will come from the rev B ECO database with the same target.
