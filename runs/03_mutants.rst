Mutant check
============

``make mutants`` (``signoff run --only mutants``), 13 minutes on 4 cores and
15 minutes on 3.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - all (30 drawn)
     - control (20 drawn)
     - note
   * - commit 2244b06
     - eleven runs
     - 21 caught (70%)
     - passed
     - first run that got past the no-mutant check
   * - commit 03e7cf8
     - twelve runs
     - 23 caught (77%)
     - passed
     - the draw moved with the RTL changes of that commit
   * - commit 8154bf0
     - as at 8154bf0
     - 23 caught (77%)
     - 17 caught (85%)
     - the port register for ``axi_phase`` left the draw and its survivors
       as they were
   * - commit 8154bf0
     - commit 226b71e
     - 24 caught (80%)
     - 17 caught (85%)
     - the zero symbol after an abandoned fold catches the loader's write
       enable
   * - commit 8154bf0
     - commit 4bb15b6
     - 24 caught (80%)
     - 17 caught (85%)
     - the single-edge reset with the gates closed catches no drawn mutant,
       and the same six survive
   * - commit d6d8c45
     - commit 353c7fc
     - 24 caught (80%)
     - 17 caught (85%)
     - the loader's bit-count fix and the steps with no idle gap left the
       draw and its six survivors as they were (``make mutants``, 4 cores,
       16 minutes)
   * - commit d6d8c45
     - commit 351f4cc
     - 24 caught (80%)
     - 17 caught (85%)
     - judging the phase and the register reset edges from the third
       ``clk_core`` edge lost no catch, and the same six places survive
       (``signoff run --only mutants``, 4 cores, 10 minutes)

The first attempts stopped before any mutant: with no mutant on, the RTL as
Yosys reads it failed the bench. Running each unit's Yosys reading in
lockstep with its source under Verilator showed that Yosys placed the
variable-base part-select writes of ``axi_regs`` (``chan_cfg``, then the
twiddle staging word) at the wrong lane, so the synthesized design wrote a
wrong twiddle table. Both are now loops over constant lanes.

Three tests were added for survivors of the first draw: a CW interferer in
``levels`` that drives sweep outputs between 1,920 and 2,047 (the
butterfly's saturation constant), a core reset in the middle of the cell
output in ``reset_core`` (the equalizer's credit reset), and a ``test_mode``
run with the AXI4-Lite master on ``clk_core`` (the clock mux).

Tests added at commit 8154bf0
-----------------------------

Both are steps inside existing runs, so the bench keeps its twelve runs.

* ``reset_core`` and ``reset_core +both``, before the core reset that comes
  between symbols. Two spare channels are set up, one for 2K and one for
  4K. The bench sends 160 beats of a 2K symbol from the run's own vectors,
  so that the loader folds 16 pairs of its second half, waits 32 cycles and
  then sends a 4K symbol of zeros, whose first beat abandons the 2K load.
  Every bin of the zero symbol is 0, so the bench knows its output without
  the model. The offset report must give d = -4 (all sums equal), every
  cell must carry zero data and CSI in increasing carrier order, CHAN_STAT
  must show the new mask bit, grid size, offset and phase, and CHAN_EXP
  must read 0. The core reset that follows clears the two channels'
  contexts, so the model's vectors still hold.
* ``test_mode``, after the slave's error cases. The loader is left dropping
  a symbol of a disabled channel, RUN is cleared until every gate has
  closed, and the core reset is held low for a single edge. After RUN is
  set again, a beat without ``smp_first`` must set ERROR.ORPHAN, which it
  does only if the loader saw that edge. No drawn mutant reaches this, but
  a scratch copy of the sequencer without the reset term in ``en_loader``
  passed all twelve earlier runs and fails this one.

Finding
-------

The first form of the zero-symbol step sent the zero symbol straight after
the 160th 2K beat. On the unchanged RTL, CHAN_EXP then read a grid exponent
of 2 for the zero symbol, where the specification (Pincer-FFT
specification, Block exponent) gives 0, because the loader measures B over
what it writes for the new symbol. The loader had folded its last pair in
the cycle of the new first beat, and that pair's write, one cycle later,
went into the new symbol's bit count after the count had been cleared. A
quiet symbol that abandons a folded load at such a moment is therefore
shifted further than specified, and its cells and E_g differ from the
model. The bench step now waits 32 cycles before the zero symbol, so the
runs pass on this RTL and none of them covers the case.

A second step follows it in ``reset_core`` and ``reset_core +both`` and
keeps the race. It sends two zero symbols to channels of their own, each
with its first beat in the cycle after the last beat of the load it
abandons. After 160 beats of 2K that beat meets the last fold, and after 48
beats of a 4K load, where ``smp_ready`` stays high, it meets the plain write
of the beat before, as a probe in a scratch copy of the loader showed. On
the RTL of commit 8154bf0 both runs fail, with CHAN_EXP reading a grid
exponent of 2 after the first zero symbol and 3 after the second. They pass
with the loader that leaves a write issued in the cycle of a first beat out
of the new symbol's bit count.

Survivors
---------

These are the survivors at commit 8154bf0 with the bench of commit 4bb15b6,
and why no test reaches them. The tool replaced two mutants that it proved
equivalent and one that it set aside, and 24 of the 30 in the draw are
caught, two short of the 26 that the bar needs. We checked the claims about
counts, macro reads and flushes with a probe in a scratch copy of the bench
over the twelve runs, and ran survivors 0, 13, 17 and 23 against a
single-edge reset in test mode with RUN at 0. None of them changed an
output.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output shows it
   * - exchange flush ignores ``port_sel``
     - The loader flushes only for a first beat while it is loading, and
       the sequencer leaves port 0 only on the loader's registered done,
       after which the loader is idle and ``smp_ready`` stays low. The probe
       saw no flush with ``port_sel`` other than 0.
   * - equalizer gate's test enable inverted
     - With ``scan_en`` at 0 the gate is always open. It would close only
       four cycles after the search and output phases end, when the last
       cell has gone, and the pilot extractor that drives the equalizer sits
       behind the same enable, so the extra edges find nothing to do.
   * - clock of grid macro 4 inverted
     - The macro then takes its pin registers half a cycle after they load
       rather than one, and the read data reaches the capture register
       unchanged unless the macro is read again at the next edge. The
       equalizer reads a grid macro at every fourth edge at most, and a
       write leaves the read data alone. The probe counted no reads of one
       macro at consecutive edges.
   * - ``!rst_n`` inverted in the exchange gate enable
     - Outside reset the gate is then always open, and the exchange is idle
       whenever it would be gated (RUN at 0 and the core idle). In reset
       the gate misses the first edge if it was closed, which only a test
       mode reset of one edge makes visible, and the new ``test_mode`` step
       does that, but the freely clocked exchange already holds its reset
       values at that point.
   * - ``reads_left[12]`` inverted
     - In the output state the count runs from at most 3,410 (8K with an
       odd offset) down to 1, where the state ends, so bit 12 is never
       set. The probe saw 3,410 at most.
   * - bit 6 of the equalized value in ``data_i > 2047``
     - For a 16-bit signed value the comparison holds exactly when bit 15 is
       0 and one of bits 14 to 11 is 1, so bit 6 never changes it.

The control set passes with 17 of 20. Its three survivors are these.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output shows it
   * - the first beat of a 4K load left out of the bit count
     - A smaller first shift is taken up by the next sweep's measured shift,
       so the results change only when the first beat alone holds the
       symbol's highest bit, and then only through saturation or rounding
       in a sweep. The run vectors have no such symbol, and its cells would
       need the model.
   * - ``exp_hold`` loaded in every cycle
     - The sequencer changes ``issue_exp`` only with an issue, at least
       three cycles apart, so the word read two cycles after an issue is
       the same.
   * - the equalizer's ``flushed`` toggling after the final grid write
     - The final write always comes before the last cell is taken, so
       ``done`` is at most one cycle late, and the interface gives no exact
       cycle for the end of a symbol.
