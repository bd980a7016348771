Foshan-ADP plan and specification
=================================

Foshan-ADP predicts the downlink channel of one 100 MHz carrier from its uplink sounding (SRS) estimates. Each
user's 32 x 64 grid of estimates (antennas by subcarriers) is taken to the angle-delay domain by a 2-D FFT. We keep
the user's K strongest bins, run a fourth-order NLMS predictor on each kept bin, and transform the predicted bins
back to a 32 x 64 grid, which leaves on the prediction chain. The block is one ASAP7 hard macro at 1.0625 GHz
(941 ps), and eight copies stand abutted in a row, one per carrier. Estimates and predictions pass from copy to
copy on two west-to-east chains.

What is seen at the ports and registers is in Foshan-ADP interface. The row's duties are in Foshan-ADP integration
notes. This page describes how the block works inside, fully enough to write the RTL and the reference model.

Data flow
---------

.. code-block:: text

   est_in -> [tap] -> grid A or B (ping-pong) -> [transform engine] P1 P2 -> [bin selector] -> [predictor]
                                                                                                 |
   pred_out <- [prediction chain insert] <- [drain] <- grid <- P4 <- P3 <- [reconstruction] <---+

A user takes four passes of the transform engine over its grid, 2,048 samples each at one sample a cycle:

====  ===================  ===========  ===============================================================
pass  transform            length       input and output
====  ===================  ===========  ===============================================================
P1    forward angle        32-point     reads the estimates column by column, writes angle bins in place
P2    forward delay        64-point     reads P1's results row by row, feeds the bin selector, writes nothing
P3    inverse delay        64-point     reads nothing (zero except the predicted bins), writes the rows
                                        that hold a predicted bin
P4    inverse angle        32-point     reads P3's rows (zero for rows not stored), writes the results in
                                        place
====  ===================  ===========  ===============================================================

Rows are angle bins k (0 to 31) and columns are subcarriers or delay bins (0 to 63). A bin's index is 64 k + d,
with d its delay bin. All four passes of a user run in one period, in one grid. While the engine works on user m
in one grid, the other grid is drained of user m-1's results onto the prediction chain and refilled by the tap
with user m+1 behind the drain.

Units
-----

=================  ========================================================================  ========================
unit (instance)    job                                                                       files
=================  ========================================================================  ========================
u_est              estimate chain registers (west, middle, east)                             adp_chain.sv
u_tap              carrier match, framing and order checks, beat pairing, grid writes        adp_tap.sv
u_grid             four 256x128 banks, bank and lane muxes, grid ownership                   adp_grid.sv
u_engine           pass sequencer, address maps, six-stage radix-2 SDF FFT                   adp_engine.sv and others
u_select           power, K_MAX-entry insertion sorter, row tracking, bin matching            adp_select.sv and others
u_predict          complex MAC, NLMS sequencer, state and index memories, valid flags        adp_predict.sv and others
u_recon            predicted-bin table, virtual P3 input, row mask                           adp_recon.sv
u_drain            drain reads, result beats                                                 adp_drain.sv
u_pred             prediction chain registers and slot insert                                adp_chain.sv
u_apb              APB slave and registers                                                   adp_apb.sv
u_cfg              configuration transfer, status return                                     adp_cfg_*.sv
u_rst_core,        reset synchronizers                                                       adp_reset_sync.sv
u_rst_apb
=================  ========================================================================  ========================

Every SRAM, clock gate and synchronizer stands behind a wrapper: ``adp_sram_256x128``, ``adp_sram_256x256``,
``adp_sram_256x32``, ``adp_regfile_32x46``, ``adp_clock_gate`` and ``adp_sync``.

Memories
--------

=====================  =====  =====================================================================
macro                  count  use
=====================  =====  =====================================================================
``fakeram_256x128``    4      grid banks: grid A is banks 0 and 1, grid B banks 2 and 3. A word holds four
                              samples (lanes 0 to 3, lane t in bits 32t+31:32t).
``fakeram7_256x256``   2      bin state, one word for each bin slot: even slots in S0, odd in S1, at address
                              8 u + (slot >> 1) for user u
``fakeram7_256x32``    1      stored bin indices, word 8 u + r holds slots 2r (bits 11:0) and 2r+1 (bits 23:12),
                              each an 11-bit index (bits 10:0) and a valid bit (bit 11)
``fakeregfile_32x46``  1      the first stage's 32-sample delay line: a 32-bit sample and a 14-bit tag
=====================  =====  =====================================================================

The SRAMs have no write mask, so every write is a full word. Reads return data one cycle after the address. The
kit's model drives the read data unknown while the enable is low, so every unit registers the read data it needs.

Grid word maps
--------------

Within one grid, word w (0 to 511) lies in bank b = w[3] at address A = 8 (w >> 4) + (w & 7). The tap writes and the
drain reads words in the order w = 0, 1, ... 511. The maps below give, for each pass, where every sample is read
and where every group of four results is written. Here bitrevN(x) reverses the N low bits of x.

Tap
  Word w = 16 p + j holds antennas 2j and 2j+1 of subcarriers 2p and 2p+1: lane t holds antenna 2j + (t >> 1),
  subcarrier 2p + (t & 1). It is written when the beat of antenna 2j+1 arrives, with the beat of antenna 2j held.

P1, forward angle (32-point, one column of 32 antennas at a time)
  Columns c = 0 to 63 in order, antennas a = 0 to 31 within a column, one sample a cycle. Sample (a, c) lies in
  word 16 (c >> 1) + (a >> 1), lane 2 (a & 1) + (c & 1). Each word is read once per column, for antennas a and a+1,
  so reads take every other cycle. Column c's outputs leave in bit-reversed order; output o is angle bin
  bitrev5(o). Outputs 4q to 4q+3 form group g = 8c + q, whose lane t holds bin bitrev3(q) + 8 bitrev2(t). Group g is
  written to word g.

P2, forward delay (64-point, one row at a time)
  Rows k = 0 to 31 in order, subcarriers s = 0 to 63 within a row. Sample (k, s) lies in word
  16 (s >> 1) + 8 (s & 1) + bitrev3(k & 7), lane bitrev2(k >> 3), so successive reads alternate banks. Output o of
  row k is delay bin bitrev6(o), bin index 64 k + bitrev6(o). P2 writes nothing.

P3, inverse delay (64-point, one row at a time)
  The input of row k is zero except at kept bins, where it is the bin's prediction. The kept rows come last, in
  ascending order; the kept row of rank i (0 for the lowest) is stored in slot i. Its outputs leave in bit-reversed
  order; outputs 4q to 4q+3 form group q (0 to 15), whose lane t holds subcarrier bitrev4(q) + 16 bitrev2(t). Group
  q of slot i is written to bank i & 1, address 16 (i >> 1) + q. Rows that hold no kept bin are not written, and
  the 32-bit row mask records which rows are stored.

P4, inverse angle (32-point, one column at a time)
  Column position cp = 0 to 63 takes subcarrier s = 16 (cp & 3) + (cp >> 2), so that the four columns that share
  P3's words come together. Sample (k, s) of a stored row of slot i lies in bank i & 1, address
  16 (i >> 1) + bitrev4(s & 15), lane bitrev2(s >> 4). A row not in the row mask reads as zero and is not read from
  the grid. Outputs 4q to 4q+3 of position cp form group g = 8 cp + q, whose lane t holds antenna
  bitrev3(q) + 8 bitrev2(t). Group g < 256 is written to bank g & 1, address 128 + (g >> 1), which P3 never uses.
  Group g >= 256, with h = g - 256, goes to slot i = ((h & 15) + n) & 15, where n is the number of stored rows,
  and is written to bank i & 1, address 16 (i >> 1) + bitrev4(h >> 4). That is P3's word of slot i for the four
  columns of quad h >> 4, freed when the last of them was read. The rotation by n gives the words of the used
  slots, whose rows are read last, to the last groups of each quad.

Drain
  Word w holds the P4 group given by the inverse of P4's map (see Foshan-ADP interface, drain order). It is sent as
  two result beats, lanes 0 and 1 first.

Why in place is safe
~~~~~~~~~~~~~~~~~~~~

A word may be written only when none of its samples is still to be read, and a sample may be read only once it is
written. Let R be the engine's pipeline depth beyond its delay lines (the cycles that a transform's first output
takes beyond N - 1 after its first input is read). The RTL gives R = 19 for both lengths.

- P1 reads words of column pair p at cycles 64 p to 64 p + 63 of the pass, and word 16 p + j is last read at cycle
  64 p + 32 + 2 j. Group g = 16 p + j is complete at cycle 4 g + 34 + R = 64 p + 4 j + 34 + R, later for every j.
- P2's row 0 reads column 63 at cycle 2,048 + W12 + 63 of P1's count, and P1 writes column 63's first group at
  2,016 + 34 + R. With W12 = 16 and R = 19, the margin is 58 cycles, and later rows have more.
- P4 writes group g at cycle 4 g + 34 + R or up to two cycles later (bank wait). For g < 256 the word was never used
  by P3. A used slot i (i < n) of quad m takes group 256 + 16 m + 16 - n + i, written at
  1,122 + 64 m + 4 (i - n) + R, and its word is last read at 128 m + 96 + k_i, where k_i <= 32 - n + i is slot i's
  row. In the last quad (m = 15) this needs R > 3 (n - i) - 34, so R >= 15 for any row set. Without the rotation a
  single stored row 31 in slot 0 would need R >= 30. Unused slots hold no data.
- P4's first column needs every stored row's group 0. P3 writes the last stored row's group 0 at cycle
  1,984 + 63 + R + 3 of P3's count, and P4 reads it at 2,048 + W34 + k at the earliest. With W34 = 40, that holds
  for every R up to 37 less the bank wait.
- The drain starts only after P4's last group is written, since the rotation gives the last group to a word that
  comes early in the drain order.

The reference model replays every pass against these maps with the RTL's R and bank waits, and flags a read of a
sample not yet written and a write to a word that still holds unread samples.

Bank use
~~~~~~~~

Each bank takes one access a cycle. The engine owns its grid's two banks. P1 reads on even cycles only. P2 and P4
read every cycle with alternating banks (P4's stored rows alternate slot parity). Every engine write (P1's, P3's
and P4's, including those that fall into the next pass) takes the first cycle in which its bank is not read, at most
two cycles late. In the other grid the tap writes at
most every other cycle and has priority; the drain reads in the remaining cycles.

Grid ownership
~~~~~~~~~~~~~~

Each grid is in one of the states empty, filling, ready (a complete user waits for the engine) or busy (the engine
works on it). Apart from that it may hold results being drained, with a drain pointer of the words read so far.
The tap opens a user on a grid that is empty, and otherwise on a grid that is empty apart from results being
drained; if neither exists, the user is an overrun. The engine takes a ready grid when it is idle. The drain serves
the grids with results in the order the engine finished them. A core reset empties both grids.

Transform engine
----------------

The engine is a radix-2 decimation-in-frequency single-delay-feedback (SDF) pipeline of six butterfly stages with
delays 32, 16, 8, 4, 2 and 1. A 64-point pass uses all six. A 32-point pass bypasses stage 0. Stage 0's delay line is
the 32x46 register file, holding a sample and a 14-bit tag (valid, pass, direction, position); the other delay lines
are flip-flops. The input is in natural order and the output in bit-reversed order.

Stage s (0 to 5) works on blocks of N_s = 64 >> s samples. For the first N_s/2 samples of a block it stores the
input and passes on what its delay line held (the differences of the previous block, multiplied by the twiddle).
For the second half it forms, with x0 from the delay line and x1 the input,

- sum: y0 = rhe((x0 + x1) / 2), passed on at once
- difference: y1 = sat16(rhe(((x0 - x1) W) / 2^16)), stored and passed on N_s/2 cycles later,

per real and imaginary part, where W = W_{N_s}^n for the pair's position n (0 to N_s/2 - 1). The division by two
with round half to even in every stage is the scaling, so a 64-point pass divides by 64 and a 32-point pass by 32.

Twiddles are 16-bit. For the forward transform, W_N^n = (wr, wi) with wr = clip(rne(32,768 cos(2 pi n / N))) and
wi = clip(rne(-32,768 sin(2 pi n / N))), where rne rounds to nearest with ties to even and clip limits to -32,768
to 32,767. The difference is multiplied as (dr wr - di wi, dr wi + di wr). The inverse transform uses the conjugate
twiddle, computed from the same table as (dr wr + di wi, di wr - dr wi) so that wi = -32,768 needs no negation.
n = 0 is exactly 1: the multiply is bypassed and y1 = sat16(rhe((x0 - x1) / 2)), since 32,767 - (-32,768) halves
to 32,768. Every product sum is exact before its one
rounding. rhe(v / 2^k) rounds to nearest with ties to even, and sat16 limits to -32,768 to 32,767; the sum never
needs saturation.

The pipeline depth R is 19 cycles beyond the N - 1 cycles of the delay lines: three from the grid read address to
the transform's input register, one for stage 0, four each for stages 1 to 3, one each for stages 4 and 5, and one
for the write register. Stage 0's 46-bit word cannot hold a 17-bit difference, so its multiply sits inside the
32-cycle loop, and the first half of each block passes the multiplier as 2x times 1, which keeps one register-file
write a cycle. Stages 1 and 2 have a register after the butterfly and three after the twiddle multiply. Stage 3
multiplies only by 1, -j and the constant 23,170 (cos pi/4), and stages 4 and 5 only by 1 and -j. The 14-bit tag
holds the valid bit, the pass (2 bits) and the position (11 bits); the direction follows from the pass. With R odd,
P1's writes fall on odd cycles and never meet its even-cycle reads. A pass enters one sample a cycle; samples with
the valid bit low push the delay lines on between passes, so no stall is ever needed.

The register file cannot be reset, and after a core reset or at power-up it may hold words with the valid bit set.
The engine therefore forces the valid bit read from it to zero until 32 words have been written since the reset,
and it writes an invalid word in every cycle in which stage 0 is bypassed or idle.

Pass sequencer
~~~~~~~~~~~~~~

The sequencer starts a user when the engine is idle and a grid is ready. It latches K and STEP, runs P1, waits W12 =
16 cycles, runs P2, runs P3 at once, waits W34 = 40 cycles and runs P4. The engine is then free for the next user at
once, while P4's last results are still in the pipeline. W34 also lets stage 0 empty before P4's first sample
enters stage 1 through the bypass, since stage 0 holds P3's last differences for 32 cycles after P3's last read. A period is therefore 8,192 + 16 + 40 = 8,248 cycles.

P3's row order is chosen row by row. The next row is the lowest row that is certainly empty and has not run: every
bin of the row has reached the sorter, and no sorter entry holds a bin of it. At P3's start at least 30 rows have
reached the sorter and at most 16 rows are held, so at least 14 rows (896 cycles) are available before the sorter is
final. Once every empty row has run, the kept rows run in ascending order, each only after the predictor has
delivered every prediction of the user. The order of the empty rows changes nothing that can be seen, since their
results are zero and not stored.

Bin selector
------------

The power of a P2 output (I, Q) is (I^2 + Q^2) >> 8, 24 bits unsigned. The sorter key is the power with the inverted
11-bit bin index below it (35 bits), so ties go to the lower index although P2's output order is bit-reversed.

The sorter holds K_MAX entries (key, bin index, value), sorted by key in descending order, all invalid at the start
of each user's P2. It accepts one bin a cycle: the new key goes in at the position of the first entry with a smaller
key or an invalid one, the entries below it shift down by one and the last falls out. Keys never tie. The incoming
key is compared with all K_MAX entries in one cycle; the comparison results are registered and the shift happens in
the next cycle, with the entry array updated every cycle. The kept bins are entries 0 to K-1 once P2's last output
has been taken.

Bin matching
~~~~~~~~~~~~

Each user u has 16 slots in the index memory, words 8 u to 8 u + 7. A 32-bit register of per-user valid flags,
cleared by a core reset, marks a user's stored bins as stale; a stale user's slots all count as invalid.

1. If the user's carrier differs from the carrier of the previous user matched since the core reset, all 32 valid
   flags are cleared first.
2. Each kept bin e (in sorter order) matches the valid slot that holds its index, if any.
3. The kept bins without a match take the slots that no kept bin matched, lowest slot first, in sorter order, with
   history and coefficients cleared.
4. After the user's predictions the index words are rewritten, so a slot is valid exactly when it holds a bin kept
   this time (a slot without one is written as index 0 with the valid bit clear), and the user's valid flag is set.

Predictor
---------

Each kept bin runs a fourth-order complex linear predictor. Its slot's state word holds the history x1 to x4 (x1
the most recent) in bits 31:0 to 127:96 and the coefficients w1 to w4 in bits 159:128 to 255:224, packed as samples.
With h the bin's new value from P2, all values Q1.15:

1. Prediction of h: p = sat16(rnd(sum_i conj(w_i) x_i)), that is
   pr = sum (wr_i xr_i + wi_i xi_i) and pi = sum (wr_i xi_i - wi_i xr_i).
2. Error: e = sat16(h - p), per part.
3. Norm: N = sum (xr_i^2 + xi_i^2). If N = 0 the coefficients stay as they are. Otherwise let m be the position of
   N's highest set bit; 2^n is the power of two nearest N, with n = m + 1 when m >= 1 and bit m-1 of N is set, else
   n = m.
4. Update, with shift r = n + STEP - 15: for each i, u_i = x_i conj(e), that is
   ur = xr_i er + xi_i ei and ui = xi_i er - xr_i ei, and w_i' = sat16(w_i + shift(u_i, r)), where shift(u, r) is
   floor((u + 2^(r-1)) / 2^r) for r > 0 and u 2^-r for r <= 0, taken exactly.
5. History: x' = (h, x1, x2, x3).
6. Prediction: y = sat16(rnd(sum_i conj(w_i') x_i')), stored with the bin's index for reconstruction, and x' and w'
   are written back.

rnd(v) = floor((v + 2^14) / 2^15) takes a product sum back to Q1.15. A new bin starts with x = 0 and w = 0, so its
first prediction is 0. This is normalized LMS with the normalization and the step rounded to powers of two.

The datapath is one complex multiply-accumulate unit of three stages after the pipelined multiply-accumulate in
the reference article (A Pipelined Multiply-Accumulate Unit, Complete Pipelined MAC Architecture): stage 1 forms the
four partial products, stage 2 the product sums, stage 3 accumulates. Clear and valid travel with their operands,
clear wins over valid, and a stall freezes every stage. A bin takes twelve complex operations and the norm, about
24 cycles with the dependencies, so 16 bins take about 400 of the 896 cycles that P3's empty rows give. The
sequencer fetches the next bin's state word while the current bin runs; the MAC stalls when that fetch would meet a
write-back on the same state memory, and the fetched word is held in a register.

Reconstruction
--------------

The predicted-bin table holds K_MAX entries (bin index, prediction y, valid). During P3 the input of row k,
position d is the prediction of the entry with index 64 k + d, or zero. The row mask has bit k set when an entry
lies in row k.

Prediction chain and drain
--------------------------

The drain reads result words in the order w = 0 to 511 into a buffer of two words and offers one result beat at a
time. The prediction chain's middle register decides: an empty beat with slot valid, whose slot is set in the slot
map, takes the drain's beat. The drain pointer counts the words read into the buffer; the tap may write word w once
it is past w.

Clocks, resets and configuration
--------------------------------

``clk`` runs everything but the APB slave, which runs on ``apb_pclk``. The carrier ID, slot map, STEP and K are
written on the APB side and carried into the core by a four-phase request and acknowledge handshake: the APB side
copies all registers into a hold register, raises a request, and the core, seeing the synchronized request, copies
the hold register (held stable until the acknowledge) and raises the acknowledge. The APB side sends again while any
register was written since the last transfer. Status (the two drop counts) returns by the same kind of handshake,
repeated continuously. From release 1.1 a flush request rides in bit 28 of the held word, and the core keeps it
until the predictor's next bin matching marks every user stale (Foshan-ADP history flush).

Each reset pin is sampled by a two-flop synchronizer on its own clock, so the reset asserts and releases at a clock
edge and every register sees it from the same edge. Behind it, logic uses synchronous reset, since ASAP7's scan
flops have no reset pin. A reset alone does this:

- Core reset: chains stop (registers cleared, so no slot is offered to later copies), grids empty, engine, sorter
  and predictor idle, valid flags and counts cleared. The core then raises its reload request, which the APB side
  answers with a transfer of every register, and the tap takes no user until that transfer has landed.
- APB reset: registers to their reset values, ``apb_pready`` low while the synchronized reset is asserted, then one
  transfer of every register. The core runs on, but its side of the status return rests, reset by the APB reset
  through two more flops on ``clk``, so that the status handshake starts afresh on both sides. A core reset leaves
  the status handshake running, and the held status word stays as it is from the request until the acknowledge.

Clock gates stop the engine, the selector, the predictor, the reconstruction table and the APB registers while
they are idle. In ``shift``, ``scan_en`` opens every gate and ``scan_mode`` takes the resets from the pins. Core
chains run on ``clk`` and the APB chain on ``apb_pclk``, and no chain ends on a synchronizer's first stage.

Clock trees
~~~~~~~~~~~

The clock stage (``make cts``) builds the production trees. Both clocks enter on the north edge on M5, ``clk`` at
the centre of the edge (x = 79.5 um). The ``clk`` pin drives a single wire, the trunk, down to the root buffer
(BUFx16f), which is placed at the centre of the registers at about (76.3, 144.7) um, so the trunk is about 94 um
long. From the root, seven BUFx16f and BUFx12 branches fan out over the die, and the registers sit six to eight
cells below the pin. The tree builder prices clock wires on M5 and aims at 25 ps of skew.

The RTL instantiates five clock gates (ICGx1). Each is placed in its unit's region and hangs on a leaf of the free
tree, and each drives a subtree of its own:

==============  ========  =============  ==========================  ==================
gate            clock     clock pins     memory clock pins           tree buffers
==============  ========  =============  ==========================  ==================
(free)          clk       1,297          7 (grid, state, index)      84
``u_engine``    clk       3,747          2 (delay line rclk, wclk)   147
``u_select``    clk       1,467                                      36
``u_predict``   clk       1,307                                      37
``u_recon``     clk       598                                        19
(free)          apb_pclk  72                                         24
``u_apb``       apb_pclk  28                                         1
==============  ========  =============  ==========================  ==================

The clock pins count the flip-flops and the scan chains' lockup latches (8,393 flip-flops and 23 latches on
``clk``, 99 and 1 on ``apb_pclk``), from the routed netlist of run 15.

The tree builder would put the memories on a tree of their own, which clocks them well ahead of the registers.
The clock stage therefore takes the memories' clock pins off before it builds the tree, and afterwards gives each
memory a BUFx12 of its own (``clkbuf_memory_0`` to ``_7``) placed at the middle of its clock pins and fed from the
net that feeds the nearest leaf buffer. A memory is then clocked with the registers around it rather than at the
end of a long leaf wire. The four grid banks' buffers stand at the banks' pin edges, the state and index memories'
buffers near the north edge, and the delay line's buffer beside the register file in the engine.

``apb_pclk`` has a small tree of its own near the north edge, with the root at about (53.8, 230.9) um. Neither
clock crosses into the other's tree.

The figures of the routed layout at SS, measured by ``make check-clock`` on run 15's layout, with the limits of
``flow/settings.tcl``:

====================================================  ==================  ========
figure                                                run 15              limit
====================================================  ==================  ========
``clk`` registers, latency                            240.4 to 261.6 ps
``clk`` memory clock pins, latency                    258.9 to 277.7 ps
``clk`` insertion delay (late), memories included     296.3 ps            350 ps
``clk`` insertion delay (late), registers             280.2 ps            350 ps
``clk`` skew, registers                               21.2 ps             80 ps
``clk`` skew, registers and memory clock pins         37.3 ps             80 ps
chain-port registers, spread                          11.4 ps             30 ps
``apb_pclk`` registers, latency                       108.5 to 110.6 ps
``apb_pclk`` insertion delay (late)                   121.2 ps            350 ps
``apb_pclk`` skew                                     2.2 ps              80 ps
====================================================  ==================  ========

The memory clock pins arrive up to 16 ps after the latest register. A later memory clock takes from the hold
margin at the memory's inputs and from the setup margin of its read data, which the grid read pays for. Both are
given by path class in the record of each sign-off run.

Sizes and margins
-----------------

Cycle budget
  A user needs 4 x 2,048 = 8,192 cycles of passes. The waits W12 = 16 and W34 = 40 are counted from a pass's last
  read to the next pass's first read, within the 50 cycles budgeted for each. The period of 8,248 cycles is 52 under
  the 8,300 that 32 users in 250 us allow at 941 ps (250 us / 32 / 0.941 ns = 8,302).

Row rate
  Each copy owns two of sixteen slots, so it drains a user's 1,024 beats in 8,192 cycles, within one period.

Floorplan area
  The macros cover 4 x 16.72 x 84 + 2 x 33.25 x 84 + 8.36 x 42 + 6.08 x 16.8 = 11,657 um^2. At about 7,500 um^2 of
  cells and 53% starting utilization, the core is about 36,100 um^2, 155 x 233 um at 1.5 times as tall as wide. The
  width is a multiple of 1.728 um (32 sites of 54 nm, 27 M7 tracks of 64 nm), so that the reserved M7 tracks of
  eight abutted copies stay on one grid.

Clock insertion
  The south engine lies about 275 um of wire from the north pin, about 295 ps of the 350 ps limit with a BUFx12
  tree on M5, so macros stay R0 or MY and the clock gates sit on the trunk.

Risks
-----

The requirements name four risks. Each is closed by a figure of the signed-off layout of run 15, setup at SS and
hold at FF with 5% OCV, from ``make check-paths`` unless another source is named.

Chains across the width
  Both chains cross the full 159 um between the SRAM columns in the middle band, under M7 of which the block
  keeps two tracks in three. Every chain bit is registered at the west pin, in the middle and before the east pin,
  so no wire runs from pin to pin in one cycle. The chain-port class has +157.6 ps of setup (``u_est.out_data[3]``
  to ``est_out_data[3]``, against 330 ps of output budget) and +19.9 ps of hold (``est_in_side[8]`` into its west
  register, against the -5 ps minimum input delay), and the chain registers inside have +244.6 ps and +23.1 ps.
  Two abutted copies timed flat give +269.5 ps of setup at SS and +109.1 ps of hold at FF on the 170 chain paths
  (``make check-flat``). Global routing left no edge over capacity (no congestion report was written), detailed
  routing ended with no violation, and signals use 16,136 um of M7 in all, about 4% of the block's own M7 tracks.
  The layout holds no M7 within a reserved track's wire and spacing (``make check-obstruction``). What limits the
  chains is hold at the west pins, which the hold buffers in front of the chain registers (452 of them) pay for.

Grid read through the bank muxes
  The grid banks' read data come 218 ps after the clock in the typical view (240 ps with the late derate of 1.10)
  and pass the bank mux into
  the engine's read register (``u_grid.eng_rd_word``), and the butterflies take that register a cycle later. The
  read data have +438.7 ps of setup there and the drain's reads +361.2 ps, and the bank select
  (``engine_bank_last`` to ``eng_rd_word``) has +299.7 ps. The grid read class holds +212.8 ps of hold. The
  registered read word is what makes this margin, so the risk rests only on the memories' typical view.

Single-cycle sorter
  The sorter takes one bin a cycle. The incoming key fans out to all 16 entries (``K_MAX``), and the 35-bit
  compares are registered (``above_q``) ahead of the shift stage. The sorter class has +39.2 ps of setup, on
  ``u_select.key_index[0]`` to ``u_select.u_sorter.above_q[3]``, which is the key's fan-out to the compares, and
  +16.9 ps of hold. The selector's power stage before it has +25.7 ps.

Fixed chain latency
  Every beat leaves each copy exactly three cycles after it enters, on both chains. The testbench checks this on
  every beat of every run, and all twelve runs pass in sign-off's bench. The three registers of each chain bit
  are in ``adp_chain``, and the prediction chain's slot insert only chooses what the east register takes, so it
  adds no register to the path.

The thinnest setup margins of the block are elsewhere: the FFT stages (+14.2 ps, stage 3's constant multiply),
the predictor's MAC (+22.5 ps) and the selector's power stage (+25.7 ps). The closure record of each sign-off run
gives every class with its worst path.

RTL freeze and outline
----------------------

The RTL is frozen. The RTL and ``design.json`` are those of commit 971a784, which run 1 first synthesized
(48,108 cells); the synthesis script has changed since, and run 15 counts 51,231 standard cells and the eight
macros from the same RTL. The runs up to run 15 and the whole sign-off on its layout called for no RTL change:
their misses were in the power grid (drop, runs 13 and 14), the macro placement (run 6), the reset bypass's
mapping (run 11) and global-route capacity (run 12), each mended in the flow. After freeze an RTL change needs a
reason from a report, a review or a failing test, and is listed here with it.

The outline is fixed at freeze: die 158.976 x 238.410 um (``fp_die`` in ``flow/settings.tcl``). It comes from the
scan netlist that enters placement (``build/flow/2_2_scan_swap.def``, 51,231 cells, measured in run 15):

==============================================  ==========================================================
item                                            figure
==============================================  ==========================================================
standard cells, flip-flops as scan flops        7,566.0 um^2
macros                                          11,657.2 um^2
taps, estimated from the rows                   229.6 um^2 (135.4 um^2 as placed)
core needed at 53% utilization                  (7,566.0 + 11,657.2 + 229.6) / 0.53 = 36,703 um^2
core width at 1.5 times as tall as wide         sqrt(36,703 / 1.5) = 156.4 um
die width, with 1.08 um of margin each side     158.6 um, rounded up to 92 x 1.728 um = 158.976 um
die height                                      1.5 x 158.976 = 238.464 um, to a whole row: 883 x 0.270 = 238.410 um
core                                            156.816 x 236.250 um = 37,047.8 um^2
utilization of the scan netlist                 52.3% with the taps as placed (52.5% with the estimate)
==============================================  ==========================================================

The height is 1.4997 times the width, the nearest whole row to 1.5. The width is a whole number of 1.728 um, so
the reserved M7 tracks of eight abutted copies stay on one grid (Sizes and margins, Floorplan area). The floorplan
stage still derives the outline from the netlist it reads and prints both figures beside each other; it builds
the fixed one.

Floorplan
---------

.. code-block:: text

    north: clk rst_n apb_* scan_*
    +----------------------------------------------------------------+
    | S0       | APB, crossings, index memory | predictor | S1        |
    | 256x256  |                              | MAC, NLMS | 256x256   |
    +----------------------------------------------------------------+
    | west pins -> tap ---- middle registers ---- drain -> east pins  |
    |        bin selector and sorter, reconstruction                  |
    +----------------------------------------------------------------+
    | G0 G1    | transform engine, bank muxes, delay line | G2 G3     |
    | 256x128  |                                          | 256x128   |
    +----------------------------------------------------------------+

Every fakeram has its pins on one long side on M4, so each macro faces the logic it serves: R0 on the east side,
MY on the west side. Macros sit flush with the core edge, and a channel between macros is either wide enough for
tapped rows (14 um) or kept free of cells. The chain band crosses the middle, where no SRAM blocks M2 to M4, and the
chain pins sit there on M4 and M6 at the same offsets, layers and tracks on both edges. Clock, resets, APB and test
pins are on the north edge on M5, with ``clk`` at its centre. Signals route on M2 to M7, and one M7 track in three
belongs to the top. The power grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh with the supply
pins on M9.

Verification
------------

The reference model (model/adp_model.py) is bit-exact at the transaction level: it computes every pass, the
sorter, matching, the predictor, reconstruction and both chains' outputs, and checks the grid maps above. The
testbench compares every result beat and every STATUS read with it.
