Foshan-ADP denser derivative
============================

Release 1.3 is the same block in a smaller outline. The function is release 1.1's (the RTL of release 1.0 with
the history flush), and so are the clock, the ports, the modes and the specification's limits. The netlist is laid
out anew from the floorplan on, in an outline drawn from 70% starting utilization instead of 53%, so that each of
the eight copies in the row takes 24% less area. Release 1.0 and the current layout (releases 1.1 to 1.2.1) stay
buildable and as released. The derivative is a variant of the same flow: ``flow/variant_dense.tcl`` holds the
settings that differ, and it builds in ``build/dense`` (``make dense-*``).

Outline
-------

The outline is derived as release 1.0's was (Foshan-ADP plan and specification, RTL freeze and outline), from the
scan netlist of the patched RTL. The floorplan stage measures it and prints the derived outline beside the one it
builds:

==============================================  ==========================================================
item                                            figure
==============================================  ==========================================================
standard cells, flip-flops as scan flops        7,568.4 um^2 (51,259 cells)
macros                                          11,657.2 um^2
taps, estimated from the rows                   177.3 um^2
core needed at 70% utilization                  (7,568.4 + 11,657.2 + 177.3) / 0.70 = 27,718.4 um^2
core width at 1.5 times as tall as wide         sqrt(27,718.4 / 1.5) = 135.9 um
die width, with 1.08 um of margin each side     138.1 um, rounded up to 80 x 1.728 um = 138.240 um
die height                                      1.5 x 138.240 = 207.360 um, exactly 768 rows of 0.270 um
die                                             138.240 x 207.360 um = 28,665.5 um^2 (37,901.5 before)
core                                            136.080 x 205.200 um = 27,923.6 um^2
utilization of the scan netlist                 69.5% with the estimated taps
==============================================  ==========================================================

The width stays a whole number of 1.728 um, which is 2,160 M7 tracks of 64 nm, a multiple of three. The reserved
tracks (one in three, counted from each copy's west edge) therefore stay on one grid along the row of eight copies,
which is now 8 x 138.240 = 1,105.92 um long (1,271.81 um before).

Floorplan
---------

.. code-block:: text

    north: APB (38.8 to 68.7)  clk (69.1)  rst_n scan_* (69.5 to 76.4), M5
    y 206.3 +----------------------------------------------------------------+
            | S0 256x256 |  APB, crossings | index  |  predictor |  S1 256x256 |
            | MY         |                 | 256x32 |  MAC, NLMS |  R0         |
            | 1.1-34.3   |                 | MY     |            | 103.9-137.2 |
    y 122.3 +----------------------------------------------------------------+
            | west pins -> tap -- middle registers -- drain -> east pins      |
            | selector and sorter, reconstruction, engine overflow          |
    y 85.1  +----------------------------------------------------------------+
            | G0 MY | channel | G1 MY | engine, bank muxes  |DL| G2 R0 | channel | G3 R0 |
            | 1.1-  | 18.4 um | 36.2- |                     |R0| 85.4- | 18.4 um | 120.4-|
            | 17.8  |         | 52.9  |                     |  | 102.1 |         | 137.2 |
    y 1.1   +----------------------------------------------------------------+

The arrangement is release 1.0's, narrowed. Every memory sits flush with a core edge and faces its logic (R0 on the
east side, MY on the west side), and each is moved by less than an M4 track so that its pins lie on the tracks.

===========================  ===========================  =======================  =========================
macro                        place (um)                   orientation              serves
===========================  ===========================  =======================  =========================
G0, G1 (256x128)             x 1.08 and 36.16, y 1.10     MY                       engine, drain (grid banks)
G2, G3 (256x128)             x 85.36 and 120.44, y 1.10   R0                       engine, drain
delay line (32x46)           x 74.96, y 1.10              R0                       FFT stage 0
S0, S1 (256x256)             x 1.08 and 103.91, y 122.26  MY, R0                   predictor (history)
index (256x32)               x 52.69, y 164.26            MY                       selector, predictor
===========================  ===========================  =======================  =========================

Channels and halos:

- Each memory has a halo of 2.16 um east and west and 1.08 um north and south, which holds no cell.
- The channels between G0 and G1 and between G2 and G3 are 18.36 um wide, which leaves 14 um of tapped rows.
  The index memory keeps the same width from S0 (x = 52.69 um), where the centred place of release 1.0 would
  leave 12.9 um of rows.
- The south band's middle, between G1 and G2, is 32.5 um wide (53.4 um before). The delay line therefore no
  longer stands at the centre, where it would leave an 8 um channel to G2 that must be blocked, but two halos west
  of G2, so that the only blocked gap (4.32 um) lies under the halos anyway. Its pins face west, into the engine.

The middle band is 35.0 um high (66.1 um before), the height left by two 84 um memory rows in a 205.2 um core.
It carries both chains. The 85 pins of each chain stand on identical tracks at both edges, ``est_*`` on M4 and
``pred_*`` on M6 at 0.384 um (eight M4 tracks), from y 87.372 to 119.628 um on M4 and 87.376 to 119.632 um on M6.
Layers and pitch are release 1.0's, and the offsets are 15.49 um lower. The chain crosses 136 um between the SRAM
columns without meeting a memory on M2 to M4, since the band is clear of macros. The top keeps one M7 track in
three above it, and the chain is registered at the west pin, in the middle and before the east pin, as before.

The north pins stand at 0.384 um (eight M5 tracks) instead of 0.48 um, so that the 79 APB pins stay between S0
and S1 (38.8 to 68.7 um). ``clk`` stays at the centre of the north edge (x = 69.132 um).

Density budget
--------------

The rows, taps included, give 14,316 um^2 (23,438 um^2 before). The budget below places the units' areas from the
routed layout of release 1.2.1 (run 31's layout, placed cells without taps and fill) in the band that serves them.
The engine, at 3,523 um^2 the largest unit, does not fit the south band alone, so about a quarter of it goes into
the middle band beside the selector, as half of it did in release 1.0. The units' cells come to 7,546 um^2. The
layout holds 731 um^2 more at the top level (hold, repair, clock and port buffers), 8,277 um^2 in all, and the last
column spreads those over the bands as release 1.2.1 placed them.

===========  ===========  ===============================================  ===========  =====  ===============
band         rows (um^2)  units (um^2, release 1.2.1)                      units        share  with the buffers
===========  ===========  ===============================================  ===========  =====  ===============
south        4,595        engine 2,700, grid 246                           2,946        64%    68%
middle       4,721        engine 823, selector 800, reconstruction 383,    2,581        55%    60%
                          drain 241, chains and tap 334
north        5,000        predictor 1,516, selector 407, configuration     2,019        40%    46%
                          and APB 94, reset synchronizers 2
total        14,316                                                        7,546        53%    58%
===========  ===========  ===============================================  ===========  =====  ===============

Release 1.0 used 35% of its rows in the end. Global placement keeps the density target of 0.62, which lies above
every band's share but the south band's: the engine therefore spreads north into the middle band, which is the
plan. From the scan netlist to routing, release 1.0's cells grew by 9.4% (7,566 to 8,274 um^2), most of it hold
buffers. Repair may take the core to 85% (75% before, which the 70% start would leave little room under); the
budget's 58% of the rows is about 72% of the core.

Power grid
----------

The grid is release 1.0's, by pitch and layer: M1 and M2 rails, M5 straps at 5.4 um and M6 straps at 5.4 um, M7
straps of the least width on our own tracks 1.344 um apart, and an M8 and M9 mesh at 10.8 um with the supply pins on
M9. Each memory has its own M5 straps at 1.08 um. The M7 straps keep to our own tracks because the width is a
whole number of three tracks, and 720 reserved tracks are blocked.

Release 1.2.1's layout dropped 1.61% on VDD and 1.38% on VSS (sign-off, run 31), and release 1.0 1.56% and 1.34%
(run 15), both at the delay line, which draws 1 mW through a 6.08 um wide macro. The memories' power per macro is the specification's (4 mW per 256x256, 2.5 mW per
256x128, 1 mW per other macro) and their own straps are unchanged, so the drop at each memory stays about as before.
The cells draw about 19.5 mW (66.2 mW in all, less 46.7 mW in the memories, at TT in run 31) in rows of 14,316
um^2 instead of 23,438 um^2, so the rows' current density rises 1.64 times, and with unchanged strap pitches the
drop along rails and straps in the rows rises about as much. The delay line now stands 4.3 um from G2, whose 2.5 mW
shares its M5 and M6 straps. We expect about 2% at the delay line, against the 3% limit. Sign-off reports only the
worst point, so the drop in the rows is not known from release 1.0 and the figures rest on the memories' assumed
power: they are estimates. The drop is shared with the top (Foshan-ADP integration notes, IR drop): whatever the
derivative takes above release 1.2.1's 1.61% and 1.38% comes from the top's share, and the integration notes give
the derivative's measured figure.

Clock plan
----------

The trees are built as in release 1.0 (Foshan-ADP plan and specification, Clock trees). ``clk`` enters at the
centre of the north edge and drives the root buffer at the centre of the registers. The memories are taken off the
clock before the tree is built and each gets a BUFx12 beside its clock pins, fed from the net of the nearest leaf.

===============================================  ======================  ====================  ==========
figure                                           release 1.2.1 (run 31)  derivative, expected  limit
===============================================  ======================  ====================  ==========
``clk`` insertion (late), memories included      296 ps                  about 270 ps          350 ps
``clk`` skew, registers                          21 ps                   about 25 ps           80 ps
west and east chain-port registers, spread       11 ps                   about 15 ps           30 ps
===============================================  ======================  ====================  ==========

The farthest registers, in the south channels, lie about 248 um of wire from the pin (275 um before), so insertion
falls a little. The chain-port
registers stand at both edges of the middle band, 136 um apart and symmetric about the root, as before. The
skew may rise because more registers share each leaf in the denser rows.

Scan and capture
----------------

Scan is release 1.0's: seven chains on ``clk`` in stripes of the die by x, each with the same count of registers,
one on ``apb_pclk``, ordered in bands of 10.8 um, with lockup latches where a chain changes clock net. The capture
mode is release 1.2's. Its masks are made again from the derivative's netlist, and the capture simulation runs on
it.

Risks
-----

Chains across the width
  The middle band is half as high. It must carry both chains, their hold buffers (452 in release 1.0) and part of
  the engine. The chain's horizontal wires run on M2, M4 and M6, with M7 kept for vertical wires.

Congestion at the memories' pins
  Every memory pin is on M4 on its long side, and the channel and middle widths are fixed by the halos and 14 um
  rows. The south band's middle, 32.5 um wide, takes G1's and G2's pins and the delay line's. G2's lowest 62
  read-data pins face the back of the delay line across 4.32 um without rows, so their nets must climb to M5 in
  the gap and cross the delay line on M6; moving the delay line would only put other pins of G2 there.

Drop near the memories
  The delay line now stands beside G2. Sign-off's drop check judges it.

Hold at the chain ports
  The input budget is unchanged: the constraints set -5 ps of minimum input delay, and sign-off checks 0 ps. The
  hold buffers in front of the west registers pay for it.

Each risk is judged by the figure that measures it: congestion at global route, timing by path class at SS and FF
(``make dense-check-paths``), the drop in sign-off, and the chains by flat timing of two abutted copies
(``make dense-check-flat``).
