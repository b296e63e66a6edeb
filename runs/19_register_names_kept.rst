Register names kept through synthesis
=====================================

The rtl check pairs the flip-flops of the final netlist with the registers
of the RTL by name. An RTL register without a partner is compared as a free
value, and so is everything that it feeds. On the database after the clock
tree in ``14_register_names.rst`` the check still failed on 2,991
registers, and we traced the misses to four steps of ``flow/synth.tcl``:

* The flops were named after the net they drive only after ``opt -purge``.
  A purge hands a net to an output port or to a wire further on, so 3,799 of
  the 18,380 flops of the flat netlist carried such a name. Examples are
  ``steer_reg`` as ``rd_data``, ``write_reg`` as ``wr_data``, the loader's
  ``hold0`` as ``xc_plain`` and the multipliers' ``kept`` rows as
  ``g_late_part[p].g_level[0].in_rows``.
* ``wreduce`` folds the equal top bits of a register into one flop, and
  ``opt_merge`` folds equal flops. In the synthesis front end this took 313
  RTL register bits, among them the eight ``pin_we``, ``write_en[7:2]``,
  ``rd_en[7:2]``, 53 bits of ``rd_word``, 51 of the loader's
  ``request_word`` and 104 sign copies in ``s2_part``.
* FSM extraction of the sequencer's ``xf`` left a copy of the old state
  register whose output has no name, so two flops came out numbered
  (``_263191_`` and ``_263192_``). Logic outside the machine reads ``xf``.
* ``memory -nowiden`` starts with ``opt_mem``, which drops constant bits
  from an array word. Each word of the multipliers' ``kept`` array lost 2 of
  its 120 bits, so the flops above them carried the number of another RTL
  bit. This only showed once those flops had the right name.

Fix
---

Five commits change ``flow/synth.tcl``:

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - bd74d5e
     - The flops are named before the purge.
   * - 12b4016
     - Every register bit becomes a flop of its own (``simplemap``) and is
       held with ``keep`` until it is named. Only flops that drive an RTL
       wire are held, so the read-address copies that the memory passes add
       still merge into ``read_map`` and the other registers they copy.
       ``synth`` ran with ``-nofsm``.
   * - dc51508
     - The arrays are only collected and mapped.
   * - fcf563e
     - The arrays go through the steps of ``memory -nowiden`` without
       ``opt_mem``, which gives the same flops as dc51508 with 280 fewer
       cells.
   * - 519b7f1
     - State registers are found before the split and stay whole, so that
       the state machines are recoded as before. Only ``xf`` keeps its
       encoding.

Holding flops with ``keep`` does not stop ``opt_dff`` from tying a constant
register to its value, and the hold is taken off before the purge, so
unused flops and their logic are still removed. No flop is added that the
RTL does not have, apart from the one-hot state bits. What the netlist
gains are the RTL's own copies, which synthesis used to fold.

With ``-nofsm`` (12b4016 to fcf563e) the pilot extractor's state stayed
binary. On fcf563e its decode was the worst path of the netlist,
``u_pilot_extract.state[1]_reg`` to ``stage_a_carrier[11]_reg`` with 20.9 ps
of slack, against 71.2 ps for the worst path of ba03af0. With the state
machines recoded again the worst path is back at 62.3 ps
(``u_butterfly.fetch.diff[5]_reg`` to ``rot8_c[27]_reg``). These figures
come from OpenSTA on the synthesized netlists at SS with ideal clocks and no
wires, under ``constraints/pincer_fft.sdc``.

What was run
------------

Each commit was synthesized with ``make synth NUM_THREADS=3`` in a
worktree. Its netlist was read into OpenROAD with the technology, cell and
fakeram LEFs (as in ``flow/common.tcl``), linked and written to
``build/pnr/6_final.odb`` of that worktree, and then checked with
``signoff run signoff/pincer_fft.toml --only rtl -j 3`` (``-j 2`` for the
baseline). These databases are unplaced and have no scan flops, because the
flow swaps those in later (``flow/scan_swap.tcl``). The check accepted
them. The baseline is the synthesis of ba03af0, copied from the main build.
A synthesis with every state machine recoded, ``xf`` included, was checked
the same way and gave 110 differing registers, the 27 more all in the
sequencer.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ba03af0
     - bd74d5e
     - 12b4016
     - dc51508
     - fcf563e
     - 519b7f1
   * - logic cells (flat)
     - 134,588
     - 134,588
     - 135,025
     - 135,569
     - 135,289
     - 135,254
   * - flops (flat)
     - 18,380
     - 18,380
     - 18,667
     - 18,667
     - 18,667
     - 18,677
   * - chip area in ``stat.txt`` (um2, macros included)
     - 43,498.2
     - 43,498.2
     - 43,615.2
     - 43,652.0
     - 43,637.1
     - 43,630.3
   * - flops named after an RTL register
     - 14,557
     - 18,356
     - 18,658
     - 18,658
     - 18,658
     - 18,657
   * - one-hot state bits beyond the RTL's
     - 13
     - 13
     - 0
     - 0
     - 0
     - 11
   * - flops with numbered names
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
   * - registers that differ (rtl check)
     - 2,736 of 18,660
     - 1,118 of 18,852
     - 1,091 of 18,866
     - 83 of 18,866
     - 83 of 18,866
     - 83 of 18,860
   * - RTL registers without a partner
     - 286
     - 12
     - 12
     - 12
     - 12
     - 12
   * - netlist registers without a partner
     - 33
     - 2
     - 0
     - 0
     - 0
     - 0
   * - macro inputs that differ
     - 7 of 2,586
     - 0
     - 0
     - 0
     - 0
     - 0
   * - undecided registers (random runs)
     - 62
     - 69
     - 69
     - 70
     - 68
     - 70
   * - worst setup slack, no wires (ps)
     - 71.2
     -
     -
     -
     - 20.9
     - 62.3

Besides these, every netlist has the nine flops that the RTL instantiates
itself in the reset synchronizers and the clock divider. Outputs passed in
every run here, the baseline included, while 13 differed on the database
after the clock tree in ``14_register_names.rst`` (older RTL, scan flops
in). Which of the two made that difference was not checked.

In bd74d5e the names alone took the check from 2,736 to 1,118 registers,
because the check could then pair most folded registers itself. Of the
registers that differed in bd74d5e and 12b4016, 880 were the ``kept`` rows
of the four multipliers, paired with the wrong RTL bits, and 128 the
products (``p_re``, ``p_im``) that they feed.

What is left
------------

The check on the database of 519b7f1 printed (the pending row's text left
out):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 598 s
           fail registers: 83 of 18860 registers' next states differ from the RTL: u_exchange.pin_ce[0], u_exchange.pin_ce[1], u_exchange.pin_ce[2], u_exchange.pin_ce[3], u_exchange.pin_ce[4] and 78 more
           note: 12 registers of the RTL have no partner: rd_en[1], rd_en[0], u_loader.write_en[1], u_loader.write_en[0], u_pilot_extract.u_equalizer.s2_part[3][2] and 7 more
           note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Four register bits have no reset and are loaded with 1 every time. They are
``rd_en[1:0]`` of the pilot extractor (loaded with 8'hFF or 8'h03) and
``write_en[1:0]`` of the loader (8'hff or 8'h03). Synthesis ties them to 1,
which the RTL's unknown start value allows, and the check then compares
them as free values. The 83 registers that still differ are
``u_exchange.pin_row`` (64), ``u_loader.fold_or`` (11) and
``u_exchange.pin_ce`` (8), and the tool notes that every difference comes
through those registers. Keeping the four flops would only serve the check,
so we left them tied off. A reset on those bits in the RTL, or the four
names under ``[[retimed]]``, would settle it. The eight ``s2_part`` bits
without a partner are constant too and cause no difference.

Gate-level simulation
---------------------

``signoff run signoff/pincer_fft.toml --only gatesim -j 3`` fails on the
netlist of ba03af0 as well as on those of fcf563e and 519b7f1, with 2 of 24
items passed each time (``test_mode`` on both netlists). The lines for
ba03af0 and 519b7f1, first item only:

.. code-block:: text

   FAIL  gatesim      2 of 24 items passed, 602 s
           fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL, after: MISMATCH cycle 1: register slave response changed at a clk_core edge where clk_cfg falls

   FAIL  gatesim      2 of 24 items passed, 654 s
           fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL, after: MISMATCH cycle 1: register slave response changed at a clk_core edge where clk_cfg falls

From the all-ones start every run but ``test_mode`` stops at cycle 7 on
every netlist, with the register slave still answering in reset
(``awready 1 wready 1 arready 1``). Random starts stop at cycle 1 as above,
or at cycle 7. The seeds that fail differ between the netlists, because
the random start values follow the order of the flops, and the same two
messages appear on ba03af0, so the failures do not come from this change.
The last gate-level run that passed (``15_complete_signoff.rst``) was on
the RTL before 8154bf0, which retimes ``axi_phase`` ahead of the clock
divider. Why the register slave misbehaves around the first edges of
``clk_cfg`` was not worked out here.

Not run or not checked
----------------------

* The rtl check on a placed, scanned or routed database of this netlist.
* Timing after placement. The 297 added flops change the netlist that
  placement and repair see.
* A proof between the new netlists and that of ba03af0. Their registers
  differ, so the rtl check against the RTL stands in for it.
