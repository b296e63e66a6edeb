Pincer-FFT specification
========================

Pincer-FFT is the FFT and channel-equalizer partition of an eight-tuner
DVB-T/T2 demodulator. It takes one OFDM symbol of one channel at a time from
the capture buffer, transforms it in place with a 2K, 4K or 8K point
radix-2^3 decimation-in-time FFT, measures the integer bin offset from the
continual pilots, refreshes the channel's estimate grid from the scattered
pilots, and sends every data cell equalized, with its channel state, to the
demapper. It is one flat block on ASAP7, closed at 1.0 GHz.

The ports and registers are specified in the interface document. This
document gives the function, the memories, the schedule, the clocks and the
floorplan. The cache scheme follows the cache-memory FFT processor of the
report "DVB-T baseband system and high-point FFT processor" (Part II,
sections 3.A to 3.C). Pilot positions and the pilot reference sequence are
those of ETSI EN 300 744 (section 4.5).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - loader and bank addressing
     - ``loader``, ``bank_addr``
     - takes each beat of eight samples as two bank words, folds the first
       radix-2 stage of 2K and 8K into the load with sixteen adders of its
       own, and maps every word index to a bank and a row
   * - cache and exchange steering
     - ``fft_cache``, ``exchange``
     - the 8x8 cache of 24-bit samples, the bank address, read and write
       registers, and the permutation between bank words and cache rows or
       columns
   * - butterfly engine with twiddle fetch
     - ``butterfly``, ``cmul``, ``twiddle_fetch``
     - four complex multipliers and eight complex adders that compute one
       radix-8 butterfly every three cycles, the twiddle table and its octant
       symmetry, output scaling and the block maximum
   * - pilot extractor
     - ``pilot_extract``
     - continual-pilot search for the integer bin offset, carrier
       classification, scattered-pilot estimates and the grid refresh
   * - equalizer
     - ``equalizer``
     - frequency interpolation of the grid, Y·conj(H) and abs(H)^2 for two
       cells per cycle, the output stream
   * - sequencer and registers
     - ``sequencer``, ``axi_regs``
     - symbol phases, pass and butterfly schedule, clock-gate enables, the
       AXI4-Lite slave and status
   * - wrappers
     - ``sram_256x128``, ``sram_256x256``, ``clock_gate``,
       ``clock_divider``, ``reset_sync``
     - the only places where kit cells and macros are instantiated

The transform
-------------

Number format
~~~~~~~~~~~~~

A sample is a complex number with 12-bit two's-complement I and Q. In a
24-bit field, I is in bits 11:0 and Q in bits 23:12. Every value stored in
the sample banks or the cache has this format. Intermediate values inside
the engine are wider, as given below.

Two operations recur:

* ``rshift(x, s)``: for s > 0, ``(x + 2^(s-1)) >> s`` with an arithmetic
  shift; for s = 0, x unchanged.
* ``sat(x, w)``: x clamped to the w-bit two's-complement range.

Index order
~~~~~~~~~~~

For an N-point symbol, N = 2^n with n = 11, 12 or 13, the input sample with
time index t is stored at position i = t. The transform is the in-place
decimation-in-time form with natural-order input: stage s (s = 1 to n)
combines the pairs of positions that differ in bit b = n - s, and after the
last stage position i holds the bin X[bitrev_n(i)]. The butterfly of stage s
on the pair (i, i + 2^b), where bit b of i is 0, is

    x[i] <- x[i] + W · x[i + 2^b],   x[i + 2^b] <- x[i] - W · x[i + 2^b]

with W = W_N^e, e = 2^b · bitrev_(s-1)(i >> (b + 1)), and
W_N = exp(-j·2π/N). Stage 1 therefore has W = 1 throughout.

Three stages s, s+1 and s+2 form one radix-8 butterfly on the eight
positions p(d) = base + d2·2^b + d1·2^(b-1) + d0·2^(b-2), with the digit
d = 4·d2 + 2·d1 + d0. With u = 2^(b-2) · bitrev_(s-1)(base >> (b + 1)) the
three levels use these twiddles, all exponents in units of W_8192 (a twiddle
of an N-point stage is scaled by 8192/N):

.. list-table::
   :header-rows: 1

   * - level
     - pairs (digits)
     - twiddle
   * - 1
     - (d, d+4), d = 0..3
     - W^(e1), e1 = 4·u
   * - 2
     - (d, d+2), d = 0, 1, 4, 5
     - W^(e1/2) · (-j)^(d2)
   * - 3
     - (d, d+1), d = 0, 2, 4, 6
     - W^(e1/4) · W8^(2·d1 + d2)

where W8 = (1 - j)/√2 and (-j) = W8^2. Each level is a radix-2 butterfly as
above: ``b' = cmul(x[d+k], W)``, ``x[d] + b'``, ``x[d] - b'``, with no
scaling between levels.

Complex multiply
~~~~~~~~~~~~~~~~

A twiddle is a pair (c, s) of 16-bit signed values scaled by 2^14 that
stands for c - j·s. For a = (ar, ai):

    re = rshift(ar·c + ai·s, 14),   im = rshift(ai·c - ar·s, 14)

The product is exact before the single rounding. A level's output can reach
2047 + 2896 from 12-bit inputs, so the level outputs are 14, 15 and 16 bits
wide and the multiplier inputs 12, 14 and 15 bits, and no level overflows.

Twiddle table
~~~~~~~~~~~~~

The twiddle octant holds entries T[r] = (C(r), S(r)) for r = 0 to 1023,
with C(r) = floor(16384·cos(2πr/8192) + 0.5) and
S(r) = floor(16384·sin(2πr/8192) + 0.5). Word a of the table holds entries
4a to 4a+3, entry 4a+k in bits 32k+31:32k, with C in the low half. The
table is written over AXI4-Lite at boot.

The twiddle of any exponent e (0 to 8191) is built as follows, with
q = e >> 11 and f = e mod 2048:

* f < 1024: (c, s) = T[f].
* f = 1024: (c, s) = (11585, 11585). This is K/2 for the rotation constant
  K below, and lies just outside the table.
* f > 1024: (c, s) = (S(2048 - f), C(2048 - f)).
* then q times: (c, s) <- (-s, c), which multiplies by -j.

The level-3 twiddles with an odd W8 factor are not taken from the table.
The engine rotates the level-3 base twiddle (c, s) = W^(e1/4) by W8 with the
constant K = 23170:

    rot8(c, s) = (rshift((c - s)·K, 15), rshift((c + s)·K, 15))

and multiplies by -j as above. The four level-3 twiddles are therefore
W0 = table(e1/4), W1 = rot8(W0), W2 = W0·(-j) and W3 = W1·(-j), used for
2·d1 + d2 = 0, 1, 2 and 3. Level 2 uses V0 = table(e1/2) and V1 = V0·(-j).
Each butterfly needs three table reads (e1, e1/2, e1/4), one per cycle.

Passes
~~~~~~

A bank word holds four consecutive positions, so word w holds positions
4w to 4w+3, position 4w+l in lane l. The word index bits are w10..w0.
Because the lanes are the two lowest position bits, which only the last two
stages combine, only the pass that combines them runs as a radix-64 pass
(a column sweep, then a row sweep of the cache). The other radix-8 stages
run as single-sweep passes of eight independent butterflies per cache load.

.. list-table::
   :header-rows: 1

   * - size
     - load
     - passes, with the word bits that each butterfly varies (d2, d1, d0)
   * - 8K
     - stage 1 folded in (w10)
     - single A (w9, w8, w7), single B (w6, w5, w4), radix-64: columns
       (w3, w2, w1), rows (w0, lane bit 1, lane bit 0)
   * - 4K
     - plain
     - single A (w9, w8, w7), single B (w6, w5, w4), radix-64 as for 8K
   * - 2K
     - stage 1 folded in (w8)
     - single A (w7, w6, w5), radix-2 (w4), radix-64 as for 8K

The folded stage is stage 1 with W = 1. In the first half of the load each
beat is written as it comes. In the second half the loader reads the two
partner words written N/2 positions earlier and writes the sums
``sat(rshift(a + b, 1), 12)`` over them and the differences
``sat(rshift(a - b, 1), 12)`` to the new words, where a is the earlier
sample.

The radix-2 pass of 2K is stage 5 alone (bit w4). An access holds the eight
words that differ in (w4, w1, w0), taken as the digits (d2, d1, d0). The
engine runs each column with level 1 only, on four pairs (d, d+4) that
share one twiddle, and passes levels 2 and 3 through.

Block exponent
~~~~~~~~~~~~~~

Every sweep shifts its results right by a shift chosen before it starts, so
that each stored value stays within 12 bits. For a 12-bit value x, let
``fold(x)`` be bits 10:0 of x when x >= 0 and of ~x when x < 0. The bit
count B of a set of values is the position of the highest set bit of the OR
of their folds, plus one (0 when the OR is 0).

* The loader measures B over all that it writes in the second half when it
  folds, and over all that it writes otherwise.
* Each pass that writes to the banks measures B over its outputs after
  shifting and saturation. B_out is that of the last pass.
* A radix-8 sweep that reads the banks uses s = max(0, B_in - 8), where B_in
  is the B of the previous writer. The radix-2 pass uses s = max(0, B_in - 10).
* The row sweep of the radix-64 pass reads the column results, which are
  not measured. It uses s = max(0, min(11, B_in + 2 - s_col) - 8), where
  B_in and s_col are those of the column sweep.
* A sweep's output is ``sat(rshift(x, s), 12)``.

The shifts allow three bits of growth for a radix-8 sweep and two for the
unmeasured column sweep, not the worst case of 3.5 bits. An OFDM symbol
grows by about 1.5 bits a radix-8 sweep, so this keeps about three more bits
of the spectrum, and the rare sample beyond the range saturates. With
worst-case shifts a full-scale symbol ends with bins of about 16 LSB RMS.

The symbol's block exponent is E_s = (1 if the load folds) + the sum of all
sweep shifts. Bin X[k] of the true transform is about
stored value · 2^(E_s).

Bank mapping
~~~~~~~~~~~~

The eight sample banks hold 256 words each. Word w is in bank
``w[2:0] ^ m`` at row ``w[10:3]``, where

* m0 = w3 ^ w5 ^ w8
* m1 = w6 ^ w9
* m2 = w4 ^ w7 ^ w8 ^ w10

Every access of the transform and of the readout touches eight words (or
fewer) in eight different banks. The model checks exhaustively that this
holds for every access of every size:

* the plain load (two words differing in w0),
* the folded load, in pairs of beats: four partner reads (w1, w0) in one
  cycle and eight writes (w1, w0 and the fold bit) in another,
* single-sweep and radix-2 accesses (the three butterfly bits),
* radix-64 accesses (w2, w1, w0, with w3 fixed),
* continual-pilot windows (eight bins in an aligned block of eight, which
  are the three top word bits),
* output pairs (two bins 2g and 2g+1, the top word bit).

Cache loads
~~~~~~~~~~~

An exchange access moves eight words, one per bank, which are 32 samples:
four rows or four columns of the cache.

* Single-sweep and radix-2 passes: one access holds the eight words whose
  butterfly bits take all values, the word with digit j = (d2 d1 d0) going
  to cache row j and its lane l to column 4h + l, where h is the access's
  half (0 or 1). Column c is then one butterfly. The accesses of a pass run
  in increasing order of the other word bits, and two accesses form a load.
  The engine issues columns 0 to 7. Results go straight to a write
  register, and four columns fill one write access.
* Radix-64 pass: group G holds the sixteen words with w10..w4 = G. Access 0
  has w3 = 0 and access 1 has w3 = 1. Word (w3 w2 w1 w0) goes to row
  (w3 w2 w1), and its lane l to column 4·w0 + l. The column sweep writes
  its results back to the cache, the row sweep sends them to the write
  register, and four rows fill one write access.

An access takes four cycles from the bank address register to the cache:
address register, SRAM, read register in the macro's pin channel, steering
register, cache. Writes take the same path back.

Schedule
~~~~~~~~

The engine issues at most one butterfly every three cycles, on cycles that
are a multiple of three apart. A butterfly issued with its samples at cycle
T uses the multipliers for level 1 at T, level 2 at T+4 and level 3 at T+8,
and its results are in the cache or write register at T+13, readable at
T+14. Its twiddle request goes to the twiddle fetch six cycles before T.

* Single-sweep passes stream. A cache column is free as soon as the engine
  has read it, so the next access fills the freed half while the other half
  is computed, and eight butterflies take 24 cycles.
* A radix-64 group issues its eight columns at T = 0 to 21. The rows need
  every column's result, so they issue from T = 36 to 57. The next group's
  rows 0 to 3 are loaded from the steering register once row 3 has been
  read, and rows 4 to 7 once row 7 has, so the next group starts at T = 60.
* Between passes the sequencer waits until the last write access of a pass
  has completed before the first read of the next.

.. list-table:: 8K cycle budget, four multipliers, sink always ready
   :header-rows: 1

   * - phase
     - cycles
   * - load with the folded stage, one beat a cycle
     - 1,024
   * - two single-sweep passes, 2 × 128 loads of 24 cycles
     - 6,144
   * - radix-64 pass, 128 groups of 60 cycles
     - 7,680
   * - continual-pilot search, 177 pilots of two accesses
     - 354
   * - output, 6,817 carriers at two a cycle
     - 3,409
   * - pass boundaries, pipeline fill and drain
     - about 150
   * - total
     - about 18,760

The model computes this schedule cycle by cycle and must come to 19,000
cycles or fewer. The requirement is 20,000.

Pipeline at 1 GHz
~~~~~~~~~~~~~~~~~

* Every unit boundary is registered, and so is every macro pin, by
  registers placed in the macro's pin channel.
* The sample port is registered at the block boundary: every ``smp_*``
  input goes straight into a register and ``smp_ready`` comes from a flop.
* The loader's events reach the sequencer from registers, one cycle after
  the beat, and each requester presents its exchange request from
  registers, so the bank mapping and slot permutation start at a register.
* A complex multiplier has three stages: operands and Booth digits, partial
  products reduced to four carry-save rows, and the last reduction with one
  carry-propagate add and the rounding.
* Long paths found at placement are fixed in the RTL, until placed slack at
  SS with scan, clock gates, OCV and uncertainty is within 50 ps of the
  period.

Pilots and equalization
-----------------------

Carriers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - size
     - carriers k
     - centre Kc
     - continual pilots
     - TPS carriers
     - data cells
   * - 2K
     - 0 to 1704
     - 852
     - 45
     - 17
     - 1,512
   * - 4K
     - 0 to 3408
     - 1704
     - 89
     - 34
     - 3,024
   * - 8K
     - 0 to 6816
     - 3408
     - 177
     - 68
     - 6,048

Carrier k is found at bin ``(k - Kc + d) mod N``, where d is the integer bin
offset that the continual-pilot search finds.

The continual pilots of 2K are at k in the set P2 = {0, 48, 54, 87, 141, 156,
192, 201, 255, 279, 282, 333, 432, 450, 483, 525, 531, 618, 636, 714, 759,
765, 780, 804, 873, 888, 918, 939, 942, 969, 984, 1050, 1101, 1107, 1110,
1137, 1140, 1146, 1206, 1269, 1323, 1377, 1491, 1683, 1704}. For 4K and 8K
the set is the union of P2 shifted by 0 and 1704 (4K) or by 0, 1704, 3408
and 5112 (8K), within the carrier range. The positions 1704, 3408 and 5112
occur in two shifted copies and count once. The TPS carriers of 2K are
{34, 50, 209, 346, 413, 569, 595, 688, 790, 901, 1073, 1219, 1262, 1286,
1469, 1594, 1687}, repeated in the same way. Scattered pilots of phase φ
are the carriers k with k mod 12 = 3φ. Every other carrier is a data cell.

The pilot reference bit w_k comes from the sequence x_0 = ... = x_10 = 1,
x_k = x_(k-11) ^ x_(k-9), with w_k = x_k for carrier k. A pilot's sign is -1
when w_k = 1.

Continual-pilot search
~~~~~~~~~~~~~~~~~~~~~~

For each candidate d = -4 to 3 the search sums a power of the bins at the
continual pilots, ``M(d) = Σ L(Y((p - Kc + d) mod N))^2`` over the pilots p
of the size. The level L of a bin is ``max(|I|, |Q|) + min(|I|, |Q|)/2``
in units of 8 LSB, rounded down, which lies between 1 and 1.118 times the
bin's magnitude. The offset is the d of the largest M(d), the lowest d
among equal sums. Each pilot's eight bins lie in two aligned blocks of eight
bins, which are two accesses. The offset is reported on the offset port
with the symbol's scattered-pilot phase, and the readout uses it.

A continual pilot is sent real at 4/3, so it adds at least 16/9 of the mean
data power to M(d) whatever the channel phase, while a data cell adds at
most 1.25 times its power, which is 1 on average for QPSK, 16-QAM and 64-QAM
alike. The true offset therefore leads a shifted candidate, whose positions
hold mostly data cells, by a factor of at least 1.42 (1.58 for QPSK at the
worst phase). The sum ``abs(I) + abs(Q)`` is not used, because on a channel
near an axis it rates a QPSK cell at √2 and a pilot at only 4/3. Exact
squares of I and Q would add about four times the area that the level and
its one 9-bit squarer per lane add. The 8 LSB unit is small against the bins
that the search sees (about 150 LSB for data and 210 LSB for pilots at an
input of 300 LSB RMS), so rounding down changes the ratio by a few percent.

A level is at most 384 (I = Q = -2048), so its square is at most 18 bits and
the 177 pilots of 8K need sums of 25 bits. The bank data reaches the sums
through four registered stages: the lane select, the levels, their squares
and the alignment to the candidates.

Channel context
~~~~~~~~~~~~~~~

Each channel has a context in the core: the size its grid was filled at, a
grid exponent E_g[p] for each scattered-pilot phase p, a four-bit mask of the
scattered-pilot phases refreshed since the grid was last cleared, and the
phase of its next symbol. Software
loads the phase by writing the channel's configuration register, and each
symbol of the channel advances it by one, modulo 4, when its first beat is
accepted, also for a symbol that is later abandoned, but not for a symbol
dropped because its channel is disabled (ENABLE 0 or SIZE 3). A core reset clears
every context, the four exponents included. When a symbol's readout starts
and its size differs from its grid's size, the mask is cleared and the grid
size is set to the symbol's. The exponents are kept, because a phase's
exponent only matters while its mask bit is set, and the phase's next refresh
rewrites it. Only a symbol whose last cell has gone sets a bit in the mask
and stores its phase's exponent.

Grid
~~~~

A grid point g holds the channel estimate at carrier 3g as 8-bit I and Q
(I in the low byte). Channel c owns grid words 160·c to 160·c + 159, and
word j of a channel holds points 16j to 16j + 15, point 16j + m in bits
16m+15:16m. Global grid word v is in grid macro v >> 8 at row v mod 256.
DVB-T 8K uses 2,273 points (143 words), and the 160 words leave room for the
2,305 of DVB-T2's 8K extended mode.

Point g belongs to scattered-pilot phase g mod 4, and the points of a phase
share the exponent E_g of that phase. A symbol of phase p refreshes them at
its own exponent

    E_new = E_s + max(0, B_out - 7)

which maps the largest bin of the symbol onto the 8-bit grid range, whatever
the earlier symbols left. For each scattered pilot k of the symbol's phase the
grid point g = k/3 is refreshed with

    G = sat(shiftby(sign_k · Y_k, E_s - E_new), 8)

per component, where ``shiftby(x, n)`` is ``x << n`` for n >= 0 and
``rshift(x, -n)`` for n < 0. After the symbol's last cell the phase's bit
is set in the mask and E_g[p] takes E_new, in the same cycle.

We keep one exponent per phase because the level of a channel can change
while its grid is in use. With a single exponent fixed when the grid was
empty, a fourfold rise saturates the new estimates: (100, 40) becomes
(400, 160) and is stored as (127, 127), which turns it from 22 to 45
degrees. Moving a single exponent with each refresh would not work either,
because the other three phases would keep their old scale.

Equalizer
~~~~~~~~~

The equalizer uses the grid and the exponents as the earlier symbols left
them. The symbol's own refresh is for the symbols that follow. For data
carrier k, let g0 = floor(k/3) and r = k mod 3. The cell uses point g0 when
r = 0, and points g0 and g0 + 1 otherwise. If the mask, as it stood before
the symbol, lacks the phase (g mod 4) of a point used (after a clear at the
start of the readout, the mask is 0), the cell goes out with zero data
and zero CSI.

Otherwise the points used are brought to the cell's exponent E_h, the
largest E_g[g mod 4] among them. Each point used is aligned per component as

    G' = rshift(G, E_h - E_g[g mod 4])

so a cell on one point (r = 0) takes it as stored. Then, per component,

* H = G'[g0] for r = 0,
* H = floor(((2·G'[g0] + G'[g0+1])·683 + 1024) / 2048) for r = 1,
* H = floor(((G'[g0] + 2·G'[g0+1])·683 + 1024) / 2048) for r = 2,

and with Ya = sat(shiftby(Y_k, E_s - E_h + 4), 12):

* data = (sat(rshift(re(Ya·conj(H)), 7), 12), sat(rshift(im(Ya·conj(H)), 7), 12))
* CSI = min(255, rshift(H_I^2 + H_Q^2, 7))

Cells leave in increasing carrier order, two a beat.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - contents
   * - sample banks
     - fakeram_256x128
     - 8
     - one symbol of up to 8,192 samples, four per word in bits 95:0;
       bits 127:96 are written as 0
   * - twiddle octant
     - fakeram_256x128
     - 1
     - T[0] to T[1023], four per word
   * - estimate grids
     - fakeram7_256x256
     - 5
     - eight channels of 160 words, 16 points of 8-bit I and Q per word

Every macro is behind a wrapper (``sram_256x128``, ``sram_256x256``), and
every macro pin is driven from and captured in a register placed in the
macro's pin channel. The simulation model of each macro overwrites on a
write; the kit's model ORs, and is not used.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk_core`` (1.0 GHz) enters at the southwest corner. ``clk_cfg``
(500 MHz) clocks the AXI4-Lite registers. It is made by one flop in
``clock_divider``, clocked by ``clk_core`` near the root of the tree, that has
no reset and loads the phase every cycle. ``axi_phase`` itself is taken by
an ordinary ``clk_core`` port register, clocked with the other port
registers, and the divider's flop loads that register's inverse, which, with
``axi_phase`` toggling every cycle, is the phase of the current cycle. Because the chip's own divide-by-two drives
``axi_phase``, ``clk_cfg`` keeps running and stays in phase with the chip's
AXI4-Lite master through a reset of either domain. In ``test_mode`` a clock
mux in ``clock_divider`` passes ``clk_core`` to the ``clk_cfg`` tree, so
every scan flop shifts on one clock. ``clk_cfg`` is a generated clock of
``clk_core``, so paths between the domains are timed as synchronous paths
and need no synchronizer.

The tree must meet these limits, judged by the clock report on placement
estimates or extraction, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - corner
   * - ``clk_core`` insertion delay, pin to register
     - 350 ps
     - SS and FF
   * - ``clk_cfg`` insertion delay, through the divider
     - 420 ps
     - SS and FF
   * - register skew of each clock
     - 80 ps
     - SS and FF
   * - clock transition, every pin of the network
     - 80 ps
     - SS and FF
   * - SRAM clock ahead of its earliest launching register
     - 30 ps (about 50 ps at SS)
     - FF
   * - divider flop's clock ahead of ``clk_core``'s earliest register
     - 0 ps
     - SS and FF

The divider's flop is not counted among ``clk_core``'s registers for skew.
It generates ``clk_cfg``, its only load is the inverter in front of the
mux, and it is clocked early on purpose so that its clock-to-output and the
mux fit in ``clk_cfg``'s insertion delay.

The SRAMs are clocked from a branch that leads the registers that drive
their inputs by at least 30 ps at FF. This meets most of the 50 ps of hold
that the SRAM inputs need without hold buffers, and the read paths have the
slack to pay for it.

Clock tree
~~~~~~~~~~

A trunk of BUFx12f repeaters 85 um apart carries ``clk_core`` from the
southwest corner north along the west column to the middle band and east
along it to the easternmost tap. The core is cut into
4 by 4 tiles. Each tile has a tap at the mean location of its registers,
moved off the macros, and a rib of BUFx12f repeaters from a trunk node to the
tap, first along x and then along y, with its first repeater on the node
and its last at the tap. That last one is a BUFx24, which drives the tile's
gate copies (see Clock gates) and the buffers of its free registers, all
standing at the tap. The tree builder works only below those heads and
below the divider's mux, one leaf tree for each cluster of at most 150
registers within 60 um (x plus y), with SLVT buffers. Its clock-wire repair
is not used. It puts a leaf tree's first buffer at the cluster, so a head
whose loads lie more than 45 um away drives BUFx12f feeders toward them.
The router gives every clock net above the leaves M4 to M7 (the platform's
clock layers); the tree stage estimates every clock wire with the fitted M6
and M7 figures. The trunk and ribs have no double-spacing rule: the global
router took it off the nets that cross the hub and started its rounds
again each time (runs/36).

Every rib starts at the trunk node that brings its wire length from the
clock pin closest to the longest of the shortest paths to the taps without
passing it, so the taps are roughly balanced by wire. What is left, the
difference in stages between ribs and between leaf trees, is taken out after
the tree is built and legalized: a cluster whose latest register is more than
20 ps ahead of the latest cluster gets as many SLVT BUFx2 ahead of its head
as fit in that lead, at about 28 ps each.

The levels and their delays at SS, on placement estimates:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - figure at SS
     - run
   * - clock pin
     - SDC driving cell into the first trunk repeater
     - 26 ps
     - run 31, Clock tree trunk
   * - repeater chain alone
     - BUFx12f, 100 to 120 um apart on M6 and M7
     - 0.39 to 0.42 ps/um, 39 to 50 ps a stage, slew 49 to 70 ps
     - run 31, Clock tree trunk
   * - trunk and ribs as built
     - BUFx12f, rib heads on the nodes, BUFx24 at the tap
     - 37 to 50 ps a stage, rib ends at 205 to 307 ps
     - run 32, Fishbone trunk
   * - gate
     - ICGx4 copy at the tap
     - 21 to 39 ps
     - run 32, Fishbone trunk
   * - leaf
     - root buffer and leaf buffers, at most 150 registers
     - two levels, 55 to 95 ps
     - run 32, Fishbone trunk

The farthest taps lie about 540 to 580 um of wire from the clock pin. Their
ribs end at about 300 ps at SS, the gate and the leaf tree add about 110 ps,
so the latest register cannot come before about 410 ps at SS with these
cells. The 350 ps target needs the trunk and ribs at the repeater chain's
0.42 ps/um with no load from the rib heads and the gate copies, and at most
85 ps for the gate and the leaf together. It is met at FF and missed at SS.

The SRAMs' clock pins are taken off before the tree is built. Each SRAM
then gets a copy of its unit's clock gate beside its clock pin, fed by a
buffer from the rib of the nearest tap. The buffer starts at the rib's end
and moves one net up the rib, and at last to the rib's trunk node, while the
SRAM leads its earliest launching register by less than 55 ps at SS. A
branch over 70 um gets repeaters along it.

The divider's cells take their SLVT cells and sit at the mean location of
the ``clk_cfg`` registers, at the end of a rib of their own from the trunk
node of the shortest path from the clock pin, so that the flop is clocked ahead of the register
tree. The ``clk_cfg`` registers are spread over the core, so they get taps
of their own by tile, on ribs from a buffer beside the mux, with a buffer
for each cluster. They are padded to their own latest cluster.
The mux is held there while the tree is built, since the tree builder would
otherwise move it toward the ``clk_cfg`` registers and leave its two
inverters driving that wire. In the test modes the mux passes the clock on
its bypass input, which skips the divider's flop and inverter. BUFx2 buffers
on that input stand for them, as many as bring the bypass input within half
a buffer of the functional input, so that ``clk_cfg``'s registers are
clocked at about the same time in every mode.

Clock gates
~~~~~~~~~~~

The loader, the cache and exchange, the butterfly engine, the pilot
extractor and the equalizer each have their own clock gate (``clock_gate``,
an ICG cell with its test enable on ``scan_en``). The sequencer and the
registers are not gated. The core's synchronized reset forces every gate's
enable on, so the synchronous resets behind the gates take effect.

The tree stage makes copies of each unit's gate, one for each leaf cluster
of the unit at a tap and one beside each of the unit's SRAMs, as ICGx4 with
the gate's enable and test enable. The synthesized gate serves the unit's
first cluster. The copies change no function: each drives a share of the
registers that the gate drove.

Resets
~~~~~~

``rst_core_n`` and ``rst_cfg_n`` are asynchronous inputs. Each goes to a
``reset_sync`` in its own domain: two flops that the input clears and sets at
once and that release it on the second edge, then two plain flops. Only the
last flop's output is used, so the reset asserts two edges after the input
and releases four edges after it, and both of its edges are timed against
the domain's clock. This matters because the output drives synchronous
resets, the clock gates' enables and the other domain. The register slave
sees the core's reset from a ``clk_core`` flop, and since ``clk_cfg`` is
divided from ``clk_core`` that path is timed too. An asynchronously asserted
output would reach those registers at any point of a cycle, and the register
slave could then half-answer an access to a core register.

Every other register is reset synchronously from the synchronized reset, or
not at all (data registers), because ASAP7's scan flop has no asynchronous
reset. In ``test_mode`` each synchronizer passes its reset input straight
through.
What a reset of one domain alone does is given in the interface document.

Test
~~~~

Full scan covers every flop but the reset synchronizers and the clock
divider, in 8 chains stitched by location after global placement. The scan
ports are in the RTL. Shift runs at 100 MHz. Once the clock tree is built,
each chain keeps its flops and ports but is reordered so that the flops of
one clock net follow each other, in location order, with the ``clk_cfg``
registers last: shift paths then see little skew, and the chain crosses
between the two clocks once.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clk_core
     - clk_cfg
   * - func
     - 0
     - 0
     - 1.0 ns
     - 2.0 ns, divide-by-two of clk_core
   * - shift
     - 1
     - 1
     - 10 ns
     - clk_core through the bypass
   * - capture
     - 1
     - 0
     - 10 ns
     - clk_core through the bypass

Floorplan
---------

The outline is fixed at RTL freeze: 17,481 um² of synthesized cells and
26,605 um² of macros at 46% give a core of 379.08 × 252.72 um (3:2, on the
row and site grids) and a die of 383.40 × 257.04 um. The macros sit in two
rows, flush with the north and south core edges, with their pin edges facing
in pairs across 20 um pin channels and their backs abutting. The first cut
packed both rows east from a 30 um west column, and a density cap over the
macro span pushed the cache, engine, pilot extractor and equalizer into the
east 110 um. The cache settled about 215 um from the banks, and repair put
47,000 buffers on the long wires. We now place the units along the data
flow, with the hub between the bank groups.

Each row holds a west group, packed east from the west column, and an east
group, packed west from a 20 um strip at the east core edge. The figures
below are in die coordinates and come from the floorplan stage.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
     - cells (um², synthesis)
   * - west column
     - 2.2 to 50.2
     - full height
     - loader and sample input registers, west pins
     - 1,173 (loader)
   * - north bank group
     - 50.2 to 157.1
     - 170.9 to 254.9
     - B0>ch<B1 B2>ch<B3
     - macros
   * - south bank group and twiddle octant
     - 50.2 to 173.8
     - 2.2 to 86.2
     - B4>ch<B5 B6>ch<B7 TW>ch
     - macros
   * - hub
     - 50.2 to 241.5 (band), 157.1 to 241.5 (north span),
       173.8 to 274.7 (south span), four bank channels
     - 86.2 to 170.9 (band), the rows' free spans
     - cache, exchange, butterfly engine, twiddle fetch
     - 9,675
   * - east
     - 241.5 to 381.2
     - band, grid channels, east strip
     - pilot extractor, equalizer, output stage
     - 6,026
   * - north grids
     - 241.5 to 361.3
     - 170.9 to 254.9
     - G0>ch<G1 G2, whose pin channel is the north part of the east strip
     - macros
   * - south grids
     - 274.7 to 361.2
     - 2.2 to 86.2
     - G3>ch<G4
     - macros

The sizes follow from the cell areas, the pin density and the bus widths:

* Bank groups. Each group is 106.9 um wide (two facing pairs with their
  channels). With a 48 um west column the eight banks are centred at x = 103.6 um,
  about a quarter of the core width, and the cache between them. A bank pin
  then lies 60 to 160 um (Manhattan) from the cache centre, about 110 um on
  average, for the 768-bit bank word, against about 300 um in the first cut.
* West column. The loader, with its fold adders and the 192-bit sample word,
  takes 1,173 um², and the column's north end sits under the 114 AXI4-Lite
  pins, which need 45.6 um of edge at 0.4 um spacing. 48 um leaves both room.
* Hub. The cache, exchange and engine hold 9,675 um² of cells and about
  10,800 um² with their share of repair buffers. The first cut's east block
  carried about 27 signal pins per um² of cell area, so the budget of 1,200
  pins per 100 um² needs about 44% local density or less, that is at least
  24,500 um². The band from the west column to the grids (191 × 84.7 um), the
  four bank channels (6,700 um²) and the rows' free spans (7,100 and
  8,500 um²) give about 38,000 um² before the halos. The twiddle octant closes
  the south bank group, so that its pins face the engine and the twiddle
  fetch sits over it.
* East. The pilot extractor and equalizer hold 6,026 um² and exchange a
  256-bit word with each grid. The five grids fill the east part of the rows,
  three north and two south, with their channels opening onto the band, and
  the 20 um east strip holds the output stage beside the cell pins in the
  band. The strip's north part is the last north grid's pin channel. No macro
  touches the west or east core edge.

Global placement spreads to 40% of real cell area (``place_density``), and
the cells with 38 or more signal pins per um² (the small logic cells of the
adder and multiplier arrays) get one more site of padding on each side. No
region is capped in the first placement. The first try at 60% placed the band at 50 to 56% and 1,300
to 1,760 pins per 100 um², 44% still left a few squares of the hub's adders
at 1,330, and 42% with the wider pad at 1,250. Resize's buffers then
went where the long nets run, and took the hub's column between the bank
groups to 52 to 59% and its horizontal layers past their capacity
(runs/36), so the repaired design is placed again from its own placement at
46%, just above the cells' 43% share of the free area with the buffers,
before it is legalized (runs/37). In that second placement the hub, the band
between the west bank groups, is capped at 38% by a partial blockage, so that
the placer moves cells out of it to the band's east half and the west column:
without the cap the hub's horizontal layers were taken to 84 to 95% at global
route and the detailed route did not converge (runs/40); with it the global
route reached no overflow in three of its extra rounds, where the same flow
without the cap was still overflowing after 22 (runs/41). The core reset's
last synchronizer stages and bypass mux are placed at the centre of the gates
they reset, and the first two stages by the reset pins.

Pins are placed by query on their edge:

* Sample pins on the west edge, cell pins on the east edge.
* AXI4-Lite pins on the north edge over the west column and the first bank
  (114 pins need 45.6 um of edge), and the offset report at the east end of the north row's
  free span, next to the pilot extractor.
* ``clk_core`` at the southwest corner, and ``axi_phase`` beside it, because
  it is a clock-phase input timed on ``clk_core``. The resets at the west end
  of the south edge and the test ports along the rest of it.
* Pins on M4 and M6 on the west and east edges, on M5 and M7 on the north
  and south edges, at least 0.4 um apart.
* Signals route on M1 to M7. M8 and M9 carry power, and the M9 straps are
  the block's supply pins.

The plan is judged at global placement and global route against the run of
the frozen RTL with fitted wire figures: repair buffers under 24,000, lower
global wire length, no 20 um square above 1,200 signal pins per 100 um² or
80% of M2's tracks, no overflow, and setup within 20 ps of the period in the
flow's view.

Sizes and margins
-----------------

The design synthesizes to 145,968 cells at RTL freeze (logic, flops and
buffers, as the size check counts them in the trial synthesis recorded in
the run records), and the current RTL to 149,208. The requirements' figure of about 50,000 cells was an
estimate made before the four complex multipliers and the 768-bit exchange
were sized. The size limit is therefore 290,000 cells, about twice the synthesized
count, which leaves room for the tree, repair and hold buffers and for the
rev B ECO. The die area joins the limits at RTL freeze as a goal of at most
98,600 um², which the 383.4 × 257.0 um outline meets.

Static IR drop must stay within 3% per rail at TT, taking 3 mW for each
256x128 macro and 5 mW for each 256x256 macro. SLVT cells must stay within
25% of the cells.
