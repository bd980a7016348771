Run 14: M7 and the top mesh
===========================

With the memory straps of run 13 the VSS drop still read 3.24% (22.7 mV) at the register file, and 10 to
15 mV in the engine's rows around it. Sign-off prices M7 at 0.401 ohm a square, so a strap of the least
width (0.032 um, all that a track between reserved tracks takes) has about 12.5 ohm/um. The M7 straps stood
5.376 um apart and the M8 mesh 21.6 um apart, so current from the M6 straps climbed up to 10 um of such M7
to reach M8.

The M7 straps now stand 1.344 um apart (seven periods of three tracks, still on the block's own tracks),
and the M8 and M9 mesh 10.8 um apart, which also gives each supply 15 pin shapes on M9 in place of 8.
Routing was unchanged in kind: no overflow at global route, no violation after detailed routing, and the
M7 signal and supply wires all lie on the block's tracks (offsets 0.064 and 0.128 um in each 0.192 um).

==================  ==================  ==================
figure              run 13              run 14
==================  ==================  ==================
drop (worst net)    3.24 % (22.7 mV)    1.56 % (10.9 mV)
M9 pin shapes/net   8                   15
DRC                 pass                pass
WNS                 +31.64 ps           +13.84 ps
hold                +10.15 ps           +9.99 ps
==================  ==================  ==================

The drop is the block's own, from its M9 pins; the top's drop to those pins comes on top of it.
