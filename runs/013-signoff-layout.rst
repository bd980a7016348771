Run 13: drop at the register file and V0 at the router's M1 patches
===================================================================

A full sign-off of run 12's layout passed everything but the drop, two DRC markers and the record (no
``runs/signoff.csv`` yet):

.. code-block:: text

   fail drop/VDD: 5.3689 % (at most 3), 37.6 mV at u_engine.u_fft.u_stage0.u_line.u_macro (84.688, 9.648)
   fail drop/VSS: 6.0793 % (at most 3), 42.6 mV at u_engine.u_fft.u_stage0.u_line.u_macro (84.688, 8.88)
   drc rule/V0.M1.AUX.3 fail 2 ... at (149.01, 95.44) in adp, (82.84, 66.83) in adp; stock blocks have none

Away from the register file no cell dropped more than 15 mV. Sign-off takes the register file's 1 mW in at
one point of its M4 supply pins, and the core's M5 straps, 5.4 um apart, crossed the 6.08 um macro once
for each net, 2.3 um from that point along a 0.096 um M4 pin. The memory grid now has M5 straps of its own
at 1.08 um, joined to the M4 pins and to the M6 straps (66 V4 and 18 V5 cuts a net over the register
file).

Both DRC markers lay under short M1 pieces that the router added beside a pin (``( 149013 95445 ) ( *
95463 )`` on ``_1306_``), which widen M1 over the cell's V0. Detailed routing now starts at M2, as the
platform's own flow does; the router still reaches the pins on M1, and the signal wire left on M1 fell
from 522 um to the pins' own access.

==================  ==================  ==================
figure              run 12              run 13
==================  ==================  ==================
drop VDD            5.37 % (37.6 mV)    under 3 % (pass)
drop VSS            6.08 % (42.6 mV)    3.24 % (22.7 mV)
DRC V0.M1.AUX.3     2                   0
WNS                 +9.26 ps            +31.64 ps
hold                +10.07 ps           +10.15 ps
==================  ==================  ==================

The VSS drop still failed, and is taken up in run 14. DRC ran on 77 of the die's 384 windows.
