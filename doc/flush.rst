Foshan-ADP history flush (release 1.1)
======================================

Release 1.1 adds one APB register, CONTROL, whose FLUSH bit lets software restart prediction for every user
without a core reset or a carrier change. A core reset of one copy drops the chain traffic of every copy east of
it, and a new carrier ID retags the samples, so neither serves after an antenna recalibration. The flush marks the
stored bins of all 32 users stale in exactly the way a carrier change does, and the users then start with cleared
history.

The change is made as an ECO on release 1.0's routed database. The RTL of release 1.0 stays as it is, and the
change is a patch that make applies to a copy (``eco/``). Outline, pins, macros, power grid and clock trunk stay
as released, and so does the LEF abstract.

Register
--------

=======  ==========  ======  ======  ===========================================================================
offset   register    access  reset   fields
=======  ==========  ======  ======  ===========================================================================
0x18     CONTROL     RW      0       [0] FLUSH: write 1 to request a flush; reads 1 until the core has taken it
=======  ==========  ======  ======  ===========================================================================

A write of 0 to FLUSH does nothing, and the other bits are ignored on a write and read 0. Like every legal write,
a write to CONTROL completes without a wait state and starts a configuration transfer. No other register and no
port changes. Offset 0x18 was an undefined offset in release 1.0, where an access to it got ``apb_pslverr``.

The write decode of the APB registers gets an arm of its own for KBINS. In release 1.0 KBINS was the default arm,
which was safe only while every other offset was an error, so a write to CONTROL would have written K. No arm
writes a register on CONTROL, and the registers' clock gate keeps its enable (a legal write or the reset).

Operation
---------

The request travels with the configuration transfer, as bit 28 of the held word, so it needs no crossing of its
own. On the APB side two registers hold it, both on the free ``apb_pclk`` tree and not behind the registers'
clock gate:

- ``flush_wanted`` is set by a write of 1 to FLUSH and cleared when a transfer copies the registers into the held
  word. A write in the cycle of the copy leaves it set, so that write goes with the next transfer, as any other
  write does.
- ``hold[28]`` is the copy. It stays stable until the acknowledge, as the rest of the held word does.

FLUSH reads ``flush_wanted`` OR (``request`` AND ``hold[28]``). It therefore reads 1 from the access phase of the
write until the APB side has seen the acknowledge of the transfer that carries the request. By then the core has
taken the held word, so a read of 0 means that the flush has been taken.

On the core side, the cycle that takes the held word sets ``cfg_flush`` when bit 28 is 1. The register sits in
the core side of the transfer on the free ``clk`` tree, beside the take: the predictor's clock gate is closed for
most of each user period and would miss the take. The predictor clears
the flags of all 32 users when a user reaches bin matching (the cycle in which the predictor leaves IDLE) and
either its carrier differs from the previous user's or ``cfg_flush`` is set. That cycle also clears
``cfg_flush``. When the take and the start of bin matching fall in the same cycle, the set wins, and the flush
applies to the next user. A core reset clears ``cfg_flush`` together with the flags.

The three new registers are scan registers. ``flush_wanted`` and ``hold[28]`` are clocked by ``apb_pclk`` and join
chain 7, and ``cfg_flush`` is clocked by ``clk`` and joins the chain of the register of its unit that it is
stitched after. Each follows a register on the same clock net, so that no new lockup latch is needed. Chain 7
grows from 97 to 99 registers, and the clk chain that takes ``cfg_flush`` grows by one and changes whether it
inverts, since every scan register inverts. The top's scan patterns must be made again from the new chain table
in the integration notes.

Timing of a flush
-----------------

With no transfer in flight, a write of 1 to FLUSH is copied at the next ``apb_pclk`` edge. The request reaches the
core through its two-flop synchronizer and is taken one ``clk`` edge after it arrives, and the acknowledge comes
back through the APB side's synchronizer, which lets the request fall. FLUSH reads 0 from then on. With a transfer
in flight the copy waits until that handshake has ended. Foshan-ADP interface, History flush, gives the bounds in
both cases.

The flush applies to the first user whose bin matching starts after the take. Bin matching is not seen at the
ports, so the interface states the outcome in port terms. Bin matching of a user starts after its last estimate
beat has entered (P2 needs the whole grid) and ends before its first result beat leaves (the drain follows P4).
Therefore every user whose last estimate beat enters after FLUSH has read 0 starts with all bins cleared, and a
flush written after a user's first result beat has left ``pred_out`` does not change that user's results. Between
the two bounds the outcome is free.

Cases
-----

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
flush against a user already past bin          that user finishes with the bins it matched, and its results are
matching                                       those without a flush; its new bins are stored and its flag set,
                                               then marked stale with all others when the next user reaches bin
                                               matching, so its next occasion starts afresh
second write of 1 before the core has taken    before the copy: merged with the first, one flush; after the copy:
the first                                      sent by the next transfer and taken on its own. If no user reaches
                                               bin matching between the two takes, the second has no further
                                               effect; otherwise the users matched in between are marked stale a
                                               second time
flush together with a carrier change           each marks every user stale at the first bin matching after it is
                                               taken; when both are taken before the same bin matching, the users
                                               are marked stale once. The carrier change is taken by the tap at
                                               the next user boundary, so the first user under the new carrier
                                               marks them stale again if a user of the old carrier reached bin
                                               matching after the flush
write of 0                                     a transfer as for any write; a flush that is waiting or in flight
                                               is not cancelled
flush written during a core reset              the write completes at once. The reload's word was copied 2 to 5
                                               APB cycles after the reset began and waits for the core, so the
                                               flush goes with the transfer after the reload, about 30 ``clk``
                                               cycles after the core is ready again, and before any user can
                                               reach bin matching. FLUSH reads 1 through the reset and until that
                                               transfer is acknowledged. The reset itself has already marked
                                               every user stale
core reset while a flush is in flight or       the flush may be lost with ``flush_pending`` or taken again after
pending in the core                            the reset, depending on whether the APB side saw the acknowledge;
                                               either way every user is stale after the reset
reload after a core reset                      the reload copies ``flush_wanted`` as it stands: a flush written
                                               before the reload's copy goes with the reload, and one already
                                               copied or taken is not sent again. FLUSH reads 1 only while a
                                               flush waits or is in flight
APB reset while a flush waits or is in         ``flush_wanted`` and the request are cleared, and FLUSH reads 0 after
flight                                         the reset. A flush not yet copied is lost. One already copied may
                                               still be taken if the core's synchronizer saw the request before it
                                               fell, so its outcome is free. Software writes FLUSH again after an
                                               APB reset if it still wants a flush. The reset's own transfer sends
                                               FLUSH as 0
write in the first APB cycle after the APB     completes; the reset's own transfer is copied in that cycle, so the
reset ends                                     flush goes with the next transfer, and FLUSH reads 1 until that one
                                               is acknowledged
read in the first APB cycle after either       FLUSH reads 0 after an APB reset; after a core reset it reads 1 only
reset ends                                     if a flush waits or is in flight
write in the first APB cycle after the core    completes; the flush goes with the reload if the reload has not been
reset ends                                     copied yet, else with the next transfer, and is taken before any
                                               user reaches bin matching
=============================================  ===================================================================

Model and testbench
-------------------

The reference model keeps ``flush_pending`` beside its valid flags, and its bin matching clears the flags when the
carrier differs or the flag is set. The testbench writes FLUSH at points where the outcome is fixed by the table
above, polls FLUSH until it reads 0, and compares every result beat with the model's. The workload run carries
flushes in mid-traffic and still measures the user period. Release 1.0's ``apb_reset`` run expected an error for
a write to offset 0x18. It now writes 0, 1 and 0xFFFFFFFF to CONTROL and reads every register back unchanged.

Size of the change
------------------

The change adds three registers and rebuilds the cones of the registers and outputs whose logic changes: the APB
read data bit 0, ``apb_pslverr``, the write decode of the APB registers and their clock gate's enable, the held
word's copy, and the 32 user flags. That is of the order of 100 cells out of 58,518.

Text that the change makes false is amended with it: the interface's rule that a read returns the written value
(not so for CONTROL), and the integration notes' 28-bit held word and their statement that no register shows
when the core has taken a write.
