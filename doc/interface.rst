Foshan-ADP interface
====================

This page gives everything that can be seen at the ports and registers of one ``adp`` macro. The testbench is
written from it. Internal structure is in the plan (Foshan-ADP plan and specification), which this page does not
repeat.

Ports
-----

======================  =====  =====  =====  ====================================================
port                    dir    width  edge   clock and use
======================  =====  =====  =====  ====================================================
``clk``                 in     1      north  core clock, 941 ps; its period may be at most
                                             (``apb_pclk`` period - 1 ns) / 3, which is 1.33 ns
                                             with ``apb_pclk`` at 5 ns
``rst_n``               in     1      north  core reset, active low, synchronized on ``clk``
``apb_pclk``            in     1      north  APB clock, 5 ns, asynchronous to ``clk``
``apb_presetn``         in     1      north  APB reset, active low, synchronized on ``apb_pclk``
``apb_paddr``           in     8      north  APB address (``apb_pclk``)
``apb_psel``            in     1      north  APB select
``apb_penable``         in     1      north  APB enable
``apb_pwrite``          in     1      north  APB write
``apb_pwdata``          in     32     north  APB write data
``apb_prdata``          out    32     north  APB read data
``apb_pready``          out    1      north  APB ready
``apb_pslverr``         out    1      north  APB error
``est_in_valid``        in     1      west   estimate chain in (``clk``)
``est_in_data``         in     64     west
``est_in_side``         in     20     west
``est_out_valid``       out    1      east   estimate chain out (``clk``)
``est_out_data``        out    64     east
``est_out_side``        out    20     east
``pred_in_valid``       in     1      west   prediction chain in (``clk``)
``pred_in_data``        in     64     west
``pred_in_side``        in     20     west
``pred_out_valid``      out    1      east   prediction chain out (``clk``)
``pred_out_data``       out    64     east
``pred_out_side``       out    20     east
``scan_en``             in     1      north  scan shift enable, 0 in functional mode
``scan_mode``           in     1      north  test mode, 0 in functional mode
``scan_in``             in     8      north  scan chain inputs
``scan_out``            out    8      north  scan chain outputs
======================  =====  =====  =====  ====================================================

Every chain port is registered at the pin. Chain inputs are sampled on the rising edge of ``clk`` and chain outputs
change after it. ``scan_en`` and ``scan_mode`` must be low in functional operation.

Samples
-------

A sample is a complex number of two 16-bit two's complement Q1.15 values, packed as ``{Q[15:0], I[15:0]}`` in 32
bits, with I in the low half. A 64-bit data beat holds two samples, the first in bits 31:0.

Estimate chain
--------------

Every beat that enters ``est_in_*`` leaves ``est_out_*`` exactly three cycles later, unchanged in all 85 bits,
whether the copy uses it or not. Only the valid bit matters for a beat with ``est_in_valid`` low, but its data and
sideband are passed on as well.

An estimate beat holds subcarriers 2p and 2p+1 of antenna a of one user:

=============  ===========================================
bits           estimate beat
=============  ===========================================
data[31:0]     sample of antenna a, subcarrier 2p
data[63:32]    sample of antenna a, subcarrier 2p+1
side[4:0]      antenna a (0 to 31)
side[9:5]      subcarrier pair p (0 to 31)
side[14:10]    user u (0 to 31)
side[17:15]    carrier c (0 to 7)
side[19:18]    not used, passed on
=============  ===========================================

A user's grid is 32 antennas by 64 subcarriers, sent as 1,024 beats in the order n = 32p + a, that is subcarrier
pair by subcarrier pair and, within a pair, antenna 0 to 31. The copy takes the beats whose carrier field equals
its carrier ID (an own beat). Other carriers' beats pass by untouched.

The tap opens a user on an own beat with n = 0 and then expects beats n = 1, 2 and so on of the same user, in that
order, with any number of cycles between them. A user is complete after beat 1,023, and then waits for the
transform engine. The tap handles the other cases as follows.

==============================================  ============================================================
case                                            outcome
==============================================  ============================================================
own beat with n not 0 while no user is open     ignored, not counted
own beat that is not the next one expected      the open user is dropped and counted as broken; the beat then
(gap, repeat, other user, early n = 0)          opens a new user if its n is 0, else it is ignored
no grid free when a user opens                  the user is dropped and counted as an overrun; its beats are
                                                ignored until the next own beat with n = 0
a beat pair would overwrite a result word       the user is dropped and counted as an overrun, as above
that is not yet drained
carrier ID written while a user is open         the tap keeps the old carrier until the user completes or is
                                                dropped, and takes the new ID before it looks at the next beat,
                                                so a first beat of the new carrier in the very next cycle opens
                                                a user
first beat in the cycle right after the         the user opens two cycles later. If its next own beat comes in
previous user's last beat                       the very next cycle, which breaks the row's rate rule, the user
                                                is dropped and counted as broken
==============================================  ============================================================

A broken or dropped user leaves no trace in the results, the bin history or the prediction chain. Its own beats
still pass on ``est_out_*``.

Prediction chain
----------------

Every beat that enters ``pred_in_*`` leaves ``pred_out_*`` exactly three cycles later. A valid beat
(``pred_in_valid`` high) is passed on unchanged. An empty beat carries a slot in its sideband:

=============  =================================================
bits           empty beat (valid low)
=============  =================================================
side[3:0]      slot number (0 to 15), driven by the row's head
side[4]        slot valid: the head has offered this slot
side[19:5]     not used
data           not used
=============  =================================================

The copy fills an empty beat when side[4] is 1, bit side[3:0] of its slot map is 1, and it has a result beat ready.
The filled beat leaves with valid high and the result in data and sideband. An empty beat that is not filled leaves
unchanged. A valid beat is never overwritten. The head must set side[4] only on beats that it offers, and the
chain registers of a copy in reset hold side[4] at 0, so a copy in reset offers no slots to the copies after it.

A result beat holds one subcarrier of two antennas of one user:

=============  =================================================
bits           result beat (valid high)
=============  =================================================
data[31:0]     predicted sample of antenna c, subcarrier s
data[63:32]    predicted sample of antenna c + 16, subcarrier s
side[3:0]      antenna c (0 to 15)
side[9:4]      subcarrier s (0 to 63)
side[14:10]    user u
side[17:15]    carrier under which the user was taken
side[19:18]    0
=============  =================================================

Each user that completes leaves 1,024 result beats, in the drain order below, after all results of the users
before it. The values are those of the reference model (model/adp_model.py). Note that the forward and inverse
transforms each divide by 2,048, so a prediction returns 2^-11 of the channel's level (a single path of amplitude
0.5 comes back at about 8 LSB).

Drain order
~~~~~~~~~~~

The drain sends grid words w = 0 to 511 in turn, two beats from each: first lanes 0 and 1 (beat A), then lanes 2
and 3 (beat B). Word w is bank b = w[3] at address A = 8 (w >> 4) + (w & 7). Its contents follow from where the
last pass wrote its results:

- If A >= 128, the word holds result group g = 2 (A - 128) + b.
- Otherwise let i = 2 (A >> 4) + b and m = bitrev4(A & 15); the word holds group g = 256 + 16 m + ((i - n) & 15),
  where n is the number of angle rows (1 to 16) that hold one of the user's kept bins.

Group g holds column s = 16 (cp & 3) + (cp >> 2), where cp = g >> 3, and antennas c0 + 0, 16, 8 and 24 in lanes 0
to 3, where c0 = bitrev3(g & 7). Beat A is therefore antenna pair c = c0 and beat B is c = c0 + 8, each with
antennas c and c + 16. Here bitrevN reverses the N low bits of its argument.

Slot map changes take effect at once. With a slot map of zero the drain waits, the transform engine goes on, and
later users are kept as far as the two grids allow (see overrun above).

APB
---

The slave follows AMBA APB (APB3 signals with ``apb_pslverr``). Every access takes no wait state: ``apb_pready`` is
high in the access phase, except while the synchronized APB reset is asserted, when it stays low and an access
waits. ``apb_paddr[7:2]`` selects the register; ``apb_paddr[1:0]`` is ignored. Reads of undefined bits return 0.

=======  ==========  ======  ==========  ======================================================================
offset   register    access  reset       fields
=======  ==========  ======  ==========  ======================================================================
0x00     CARRIER     RW      0           [2:0] carrier ID of this copy
0x04     SLOTMAP     RW      0           [15:0] bit s set: the copy may fill empty beats of slot s
0x08     STEP        RW      2           [3:0] step size exponent; the NLMS step is 2^-STEP
0x0C     KBINS       RW      K_MAX       [4:0] K, the bins kept for each user, 1 to K_MAX
0x10     STATUS      RO      0           [15:0] users dropped by overrun, [31:16] users dropped as broken
0x14     INFO        RO      K_MAX       [4:0] K_MAX, the sorter's size in this build
0x18     CONTROL     RW      0           [0] FLUSH: write 1 to mark the stored bins of all users stale; reads 1
                                         until the core has taken the request (release 1.1; an undefined offset
                                         in release 1.0)
=======  ==========  ======  ==========  ======================================================================

``apb_pslverr`` is high, and nothing changes, for an access to an undefined offset, a write to STATUS or INFO, and a
write of a K outside 1 to K_MAX. A read of CARRIER, SLOTMAP, STEP or KBINS returns the register's APB copy, so a
read right after a write returns the new value although the core may not have taken it yet. CONTROL is the
exception: a write of 0 to FLUSH does nothing, the other bits are ignored and read 0, and FLUSH shows whether a
request is still on its way (see History flush below). The STATUS counts saturate at 0xFFFF. They are counted in
the core and copied to the APB side continuously, so a read shows a count at most 40 APB cycles old. During a core
reset STATUS may keep the counts that it showed before. The cleared counts show within 40 ``apb_pclk`` cycles after
``rst_n`` rises. After an APB reset STATUS reads 0 until the core's counts arrive, within 40 ``apb_pclk`` cycles of
the release.

Written values reach the core by a request and acknowledge handshake. Every legal write starts a transfer, which
copies all registers at once. Writes never wait for it: a write during a transfer, or in the cycle of the copy, is
sent by the next one. From the access phase of a write, the core has taken the value within 1 ``apb_pclk`` cycle
plus 4 ``clk`` cycles when no transfer is in flight, and within 8 ``apb_pclk`` cycles plus 12 ``clk`` cycles behind
a transfer. The core uses the values as follows.

==========  ===========================================================================
register    taken by the core
==========  ===========================================================================
CARRIER     by the tap between users (not while a user is open)
SLOTMAP     at once
STEP, K     for a user, when the core has held them from before its last estimate beat entered until
            its first result beat left; a change between these two points may or may not apply to it
FLUSH       by the predictor when the next user reaches bin matching
==========  ===========================================================================

Resets
------

Each reset pin is sampled by a two-flop synchronizer on its own clock, so the reset both asserts and releases at
a rising edge of that clock. The pin may change at any time. If it changes within a setup time of an edge, that
edge may or may not count as the first. A reset is seen when the pin stays low over at least two rising edges of
its clock, and a shorter pulse may be missed.

============================  ===================================================================================
event                         what is seen
============================  ===================================================================================
``rst_n`` low (core reset)    from the third rising ``clk`` edge after ``rst_n`` falls, every chain output is low
                              (valid, data and sideband) and chain inputs are ignored. A chain beat that enters
                              at the first or second edge is lost, and one that entered before the fall leaves
                              intact. Open and waiting users, results not yet drained and the overrun and broken
                              counts are lost; every user's stored bins are treated as new, and a flush that the
                              core has taken but not yet used is dropped; the APB side runs on and keeps its
                              registers, and writes complete
``rst_n`` high again          chain inputs are sampled again from the third rising ``clk`` edge after ``rst_n``
                              rises. The core then asks the APB side to send every register, and takes no user
                              until that transfer has landed (at most 20 ``apb_pclk`` cycles plus 10 ``clk``
                              cycles, counted from the later release when an APB reset overlaps); an own first
                              beat before then is ignored, and so are the rest of that user's beats
``apb_presetn`` low           from the second rising ``apb_pclk`` edge after ``apb_presetn`` falls, ``apb_pready``
                              is low and an access waits; from the third, every APB register is at its reset
                              value and FLUSH reads 0, so a flush not yet copied for the core is lost; the core
                              runs on
``apb_presetn`` high again    from the third rising ``apb_pclk`` edge after it rises, accesses complete; the APB side
                              sends every register to the core once, so the core takes the reset values as the
                              table above says (SLOTMAP at once, CARRIER at the next user), with FLUSH as 0
============================  ===================================================================================

The state memories keep their contents through both resets, but a core reset marks every user's stored bins as
stale, so the next time each user is processed all its kept bins start with cleared history.

A new carrier ID also starts every bin afresh. When the first user taken under a carrier ID that differs from the
previous user's reaches bin matching, the stored bins of all 32 users are marked stale. This covers an APB reset
that returns the carrier ID to 0.

History flush
-------------

From release 1.1, software can mark the stored bins of all 32 users stale without a reset or a carrier change, for
example after an antenna recalibration, by writing 1 to CONTROL.FLUSH. The core takes the request with the next
configuration transfer and marks the bins stale, exactly as a carrier change does, when the next user reaches bin
matching. FLUSH reads 1 from the write until the core has taken the request. The first read of 0 comes within 6
``apb_pclk`` cycles plus 4 ``clk`` cycles of the write's access phase when no transfer is in flight, and within 13
``apb_pclk`` cycles plus 12 ``clk`` cycles behind a transfer. Bin matching is not seen at the ports, but it starts
after a user's last estimate beat has entered and ends before its first result beat leaves. So every user whose last
estimate beat enters after FLUSH has read 0 starts with all its bins cleared, and a flush written after a user's
first result beat has left ``pred_out`` does not change that user's results. Between these two bounds either outcome
can occur.

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
flush against a user already past bin          that user's results are those without a flush; its new bins are
matching                                       stored and then marked stale with all others at the next user's
                                               bin matching, so its next occasion starts afresh
second write of 1 before the core has taken    merged with the first if the first has not been copied yet;
the first                                      otherwise sent by the next transfer and taken on its own, which
                                               marks again any user that reached bin matching between the two
flush together with a carrier change           each marks every user stale at the first bin matching after it is
                                               taken; both taken before one bin matching mark the users once
write of 0                                     no effect; a flush already requested is not cancelled
flush written during a core reset              completes at once; FLUSH reads 1 through the reset; the core takes
                                               it with the first transfer after the reset's reload, before any
                                               user can reach bin matching. The reset has already marked every
                                               user stale
core reset while a flush is on its way         the flush may be dropped or taken again after the reset; every
                                               user is stale after the reset either way
reload after a core reset                      carries FLUSH only if it was written before the reload's copy; a
                                               flush already taken is not sent again
APB reset while a flush is on its way          FLUSH reads 0 after the reset. A flush not yet copied is lost. One
                                               already copied may still be taken, so its outcome is free, and
                                               software writes FLUSH again if it still wants a flush
access in the first APB cycle after the APB    a write completes and goes with the transfer after the reset's
reset ends                                     own; a read returns 0
access in the first APB cycle after the core   a write completes and is taken before any user reaches bin
reset ends                                     matching; a read returns 1 only while a flush is on its way
=============================================  ===================================================================

Where requests meet
-------------------

============================================  =========================================================================
case                                          outcome
============================================  =========================================================================
an estimate beat pair against a result word   the pair of word w is taken if beat A of word w of the earlier
that is not yet drained                       results has left ``pred_out`` before the pair's second beat
                                              enters ``est_in``. For w of 2 or more, the user is dropped as an
                                              overrun if beat A of word w - 2 has not left ``pred_out`` by two
                                              cycles after that beat enters. Between the two, either outcome can
                                              occur. The drain's reads are not disturbed
two users complete while the engine is busy   the second finds no grid and is dropped as an overrun
an APB write during a configuration transfer  completes at once; its value goes with the next transfer
an APB write during a core reset              completes at once; the core takes it with the reload if the write
                                              came before the reload's copy (2 to 5 APB cycles after ``rst_n``
                                              falls), else with the transfer after the reload, about 30 ``clk``
                                              cycles after the core is ready again
a configuration change in mid-user            CARRIER: not before the open user ends; STEP and K: from the first user
                                              that holds them as the APB table gives; SLOTMAP: from the next empty
                                              beat
a chain beat during a core reset              lost: not passed on and not taken
a valid beat at the prediction input          passed on; the copy never fills it
slot map cleared in mid-drain                 the drain stops, keeps its place, and goes on when slots return
a flush and a user's bin matching             the flush applies from the first bin matching after the core takes
                                              it; in port terms, see History flush
a flush and a carrier change, a second        as the table of History flush gives
flush, or a flush and either reset
============================================  =========================================================================

Integration rules
-----------------

These rules are the row's duty, given in full in the integration notes: one carrier's beats come at most one in
eight cycles; a user's beats span at most 8,192 cycles from first to last; one carrier's users start at least
8,300 cycles apart; each copy owns two of the sixteen slots.

Scan
----

In the RTL ``scan_out`` is tied low. The layout flow stitches eight chains: chains 0 to 6 on ``clk``, chain 7 on
``apb_pclk``. With ``scan_mode`` high the resets come from the pins, and with ``scan_en`` high every clock gate is
open and every chain shifts one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flip-flop has
only an inverting output, so every register of a chain inverts the bit it passes on. The lengths, and which
chains return their input inverted, are given in Foshan-ADP integration notes, Scan test.
