Foshan-ADP faster speed grade
=============================

Release 1.4 is the same function closed at 1.2 GHz (833 ps) instead of 1.0625 GHz (941 ps), so that 32 users
take about 221 us instead of 250 us. The RTL is release 1.1's (release 1.0 with the history flush), and the
outline, pins, layers, tracks and M7 reserve are release 1.2.1's, so a top built for release 1.2.1 swaps the
timing views and the clock, and checks its power grid against the larger current (Power and drop). The speed grade is synthesized anew at 833 ps and laid out from the floorplan on. It
is a variant of the flow: ``flow/variant_fast.tcl`` holds the settings that differ, and it builds in
``build/fast`` (``make fast-*``). Release 1.0, the current layout and the denser derivative stay as released.

The limits are the specification's with the core clock at 833 ps and the memories' power for the drop scaled by
941/833 (4.52, 2.83 and 1.13 mW). The uncertainty, the 330 ps chain-port budgets, the APB budgets, the 100 MHz
test modes, the drop limit and the outline stay. Capture is signed off with func and shift.

Period budget
-------------

A register-to-register path at SS has 833 ps less 28 ps of uncertainty, the setup time of the capturing scan flop
(17 to 22 ps) and the launching flop's clock-to-output (SDFHx1, LVT: 68 to 77 ps). The tree's 5% derate then
takes 30 to 40 ps between the launch and capture clocks, of which the reconvergence credit gives back 24 to 35 ps.
We timed release 1.2.1's routed netlist (run 31's layout, its SS parasitics) with the clock at 833 ps to see what
each class lacks:

=================  ==============  ==============  ==============  ===========================================
class              941 ps, 1.2.1   1.3 (run 33)    833 ps, 1.2.1   worst path at 833 ps
=================  ==============  ==============  ==============  ===========================================
FFT stages         +14.2 ps        +19.2 ps        -93.8 ps        stage 3 constant multiply: 26 cells, a
                                                                   ripple of 8 MAJx2 (30 ps each), 5 RVT
predictor          +22.5 ps        +29.4 ps        -85.5 ps        opcode decode (fanout 32) into the MAC's
                                                                   product and sum, 5 RVT
selector           +25.7 ps        +29.3 ps        -82.3 ps        power square, a ripple of 15 MAJx2
sorter             +39.2 ps        +33.7 ps        -68.8 ps        key compare: a chain of 10 OA222x2 (39 ps
                                                                   each) into above_q
engine control     +98.2 ps        +101.4 ps       -9.8 ps         free-row pick into pick_row
chain ports        +156.9 ps       +151.1 ps       +48.9 ps        out_data register to est_out_data, 330 ps
grid read          +361.2 ps       +406.8 ps       +253 ps         218 ps access, bank mux, drain buffer
=================  ==============  ==============  ==============  ===========================================

The four datapath classes lack 70 to 94 ps, about a tenth of their 770 to 800 ps of logic. At 833 ps 473
endpoints fail on that layout, and the FFT class fails in every multiplier, not only in stage 3: stage 0 by up
to 90 ps (70 endpoints), stages 1 and 2 by up to 80 ps (70 and 66) and stage 3 by 94 ps (44). Their worst paths are
already two thirds LVT and SLVT (FFT 21 of 26 cells, predictor 18 of 23, selector 20 of 24, sorter 19 of 21), so
a Vt swap alone gives at most 20 to 30 ps. What they have in common is structure that synthesis chose because
941 ps allowed it: carries that ripple through MAJ cells and a compare that runs as a chain. Synthesized at 833 ps
these become carry trees and a compare tree. Synthesis at 941 ps met its own estimate of the layout with 2 ps to
spare, and the layout then came out 20 ps better, so a netlist whose estimate meets 833 ps should place within
reach of repair.

The budget by class at 833 ps is the time from the launching flop's output to the capturing flop's required time
on those worst paths, with their clock trees as they were. It is to be met at placement within 5% (42 ps) and at
sign-off with no slack below zero:

=================  ==========================================  ==========================================
class              budget                                      means
=================  ==========================================  ==========================================
FFT stages         700 ps of logic, 94 ps below 1.2.1, in      carry trees from synthesis at 833 ps, LVT
                   each of the four multipliers
predictor          710 ps, 86 ps below                         decode fanout buffered by synthesis, carry
                                                               trees, LVT
selector           680 ps, 82 ps below                         carry tree of the square
sorter             690 ps, 69 ps below                         compare as a tree, key fanout buffered
engine control     +10 ps at 941 ps needs 10 ps                sizing
chain ports        +49 ps                                      unchanged, see the clock plan
grid read          +253 ps                                     unchanged, macros stay where they are
=================  ==========================================  ==========================================

Synthesis runs at high effort for this variant, which its estimate puts at about 4% better where a clock is
missed. If a class still lacks more than 5% of the period at placement after the flow's repair, the next attempts
in order are: SLVT allowed in synthesis as well as in repair, then a second RTL patch for that class alone,
applied after the flush patch, that keeps every port's cycle behavior. Because the FFT class fails in all four
multipliers, the patch for it would touch the general multiplier (adp_fft_cmul) and stage 0's, not stage 3's
constant multiply alone.

Constant twiddle of stage 3
---------------------------

Sign-off of release 1.3 found 325 ps of slew on a net of FFT stage 3's twiddle table (limit 320 ps). Stage 3
multiplies by one constant twiddle and instantiates the table with a constant index. Synthesis keeps every module
and builds a module that is repeated once for all its places, so the table of stage 3 came out as a full table
with its index held by tie cells: 257 cells, 32 of them dead, and a gate that drives 26 pins with a constant. The
speed grade's synthesis keeps only modules of a least size, so that the twiddle table is flattened into each stage
and its constant index folds. The table of stage 3 then has no cells left, and the ECO stage resizes no gate by
name.

Vt plan
-------

Synthesis maps to LVT and RVT. LVT comes first, so flip-flops, latches and clock cells are LVT, as in every
release. SLVT is barred in this first synthesis, and the flow's repair may swap any cell to SLVT, so SLVT goes only where
a path still fails after placement. On the worst paths, which are already mostly LVT, an SLVT swap is worth about
20% of a cell's delay (MAJx2 at SS: 30.4 ps LVT, 24.4 ps SLVT). The expected shares are about 45% LVT, 45% RVT and 10% SLVT, against the
specification's ceiling of 35% SLVT. The leakage of the standard cells at TT was 0.07 mW in release 1.2.1 (LVT
0.033, SLVT 0.038, RVT 0.004 mW, from sign-off's power step of run 34), against 1.03 mW of the memories. Even
if all RVT cells became LVT the cells' leakage at TT would stay under 0.2 mW. From run 34's leakage by Vt and the
cell counts, an SLVT cell leaks about 12 nW at TT and an LVT one about 2 nW, and leakage at SS is about seven times
that at TT, so SLVT is the one to keep low.

Clock plan
----------

The tree is release 1.2.1's: BUFx12 and BUFx16f (LVT), wires on M5 and above, the memories on the register tree,
and the tree builder's skew bound of 25 ps. Release 1.2.1 had 296 ps of insertion (limit 350 ps) and 37 ps of
skew with the memory pins (limit 80 ps). The chain-port budgets count from the mean clock arrival at the port
registers, so the insertion cancels out of them. What a chain output path must fit is the port register's
clock-to-output and the cells and wire to the pin, within 833 - 330 - 28 = 475 ps less the port register's offset
from the mean arrival. On release 1.2.1's layout that path (est_out_data[3]) takes 72 ps of clock-to-output and
347 ps of cells, 67 ps of them two hold buffers and 107 ps a slew-repair buffer behind an SLVT inverter with a
fanout of five, which leaves 49 ps at 833 ps. Hold repair has no need on these paths (the output's minimum delay
is 0 ps), so the buffers there are to be read at placement. The input side keeps 221 ps. The chain-port registers
stay at the pins, within 30 ps of each other (11.4 ps in release 1.2.1).

Hold at FF gains nothing from the shorter period, but upsizing and LVT and SLVT swaps make paths faster at FF too.
Hold repair keeps its margin of 10 ps at placement and 5 ps in the ECO stage. The thinnest hold of release 1.2.1
was scan_en in shift (+8.3 ps at FF), which the period does not touch.

Floorplan
---------

The floorplan is release 1.2.1's in every part: outline 158.976 x 238.410 um, the macros' places and
orientations, the chain band and its pins, the north pins, the halos and channels, the taps and the power grid.
No macro moves unless a path names it, and the grid read, the only class that starts at a memory, has 253 ps to
spare at 833 ps. That figure is an estimate, since the memories have a typical view only (218 ps, derated by
10% at SS). Utilization rises with the cells that synthesis adds: release 1.2.1 started at 52.3% of the core
(scan netlist, taps and macros) and ended at 54.2%. A netlist 15% larger in cell area would start near 55.4%, and
repair may take the core to 75%. The outline is fixed, so the starting utilization is what the speed grade's
netlist gives in it. If it had passed the floorplan check's window around 53% (50.0 to 53.5%),
``flow/variant_fast.tcl`` would have stated the figure with its reason. The first synthesis came out smaller than
release 1.2.1's netlist (50,111 cells, 18,261 um^2 against 51,259 and 18,383 um^2), and started at 51.9%, so the
target stays 53%.

Power and drop
--------------

Power at TT on the workload was 66.2 mW in release 1.2.1: about 20 mW in the memories, 1.1 mW of leakage and
45 mW of switching and internal power in the cells and the clock tree. At 833 ps the memories and the cells scale
by 941/833 = 1.13, to 22.6 and 51 mW, and each 1% of added cell area adds about 0.5 mW. With the 10 to 15% that
synthesis at 833 ps and repair are expected to add, the estimate is 80 to 82 mW against the speed grade's budget
of 80 mW. Power is therefore a risk as large as timing, and the added area is to be kept low. It is measured by
sign-off on the workload, and if it is over 80 mW it is listed with its cause. Leakage is given separately in the
record.

The drop in release 1.2.1 was 1.61% on VDD and 1.38% on VSS, at the delay line. The memories' power for the drop
rises by 13% and the cells' by about 15 to 20%, so we expect about 1.9% and 1.6%, under the limit of 3%. The
limit applies to the whole path from the chip's supply, and the integration notes leave the top 1.44% on VDD
and 1.66% on VSS at release 1.2.1's current. At 1.18 times that current a top's grid unchanged would drop about
1.70% and 1.96%, which with the block's own drop passes 3%. A top that takes the speed grade must therefore
rework its grid to the share that the speed grade leaves (3% less its own drop), and the integration notes give
that share and the current.

Risks at 833 ps
---------------

=====================================  ========================================================================
risk                                   at 833 ps
=====================================  ========================================================================
chains across the full width with      unchanged. The pins, the chain band and the M7 reserve are release
two thirds of M7                       1.2.1's. The chain ports keep 49 ps of setup at 330 ps.
grid read after the 218 ps access      +253 ps at 833 ps on release 1.2.1's layout, an estimate on the typical
                                       memory view. Not at risk.
sorter, one bin a cycle                -69 ps on release 1.2.1's layout at 17 endpoints. The compare of the key
                                       with each entry is registered (above_q) and the shift follows a cycle
                                       later, so the cycle that binds is the 35-bit compare, which runs as a
                                       chain. It must become a tree in synthesis, with the key's fanout of
                                       K = 16 entries buffered. K stays 16.
chain latency of three cycles          unchanged. The chain registers stay at the west pin, in the middle and
                                       at the east pin, and no register is added or moved.
=====================================  ========================================================================

Reference for the input budgets
-------------------------------

The chain and scan inputs' budgets count from a register's clock pin (``-reference_pin``), which
``at_mean_arrival`` in sign-off's SDC helper picks: the register whose clock arrival, midway between early and
late, lies nearest the mean of all registers' arrivals. With several corners in one session it takes the
register whose largest distance from the mean, over the corners, is least. The two sessions that read
``constraints/func.sdc`` pick differently:

- Sign-off reads the SDC in a session for each mode and corner, after its own parasitics are read. At FF it
  picks the register nearest FF's mean, on sign-off's parasitics.
- The flow reads the SDC in one session with the slow and the fast corner loaded (``read_kit_libraries``), and
  in the routed stages before their parasitics: ``open_routed_stage`` sources the SDC, and the stage reads its
  SPEF after it. The flow's pick therefore rests on arrivals without wire parasitics, and on both corners at
  once.

Run 35 showed the cost: sign-off's reference at FF arrived at 129.2 ps, the flow's at 146.1 ps, so the flow saw
hold at the chain inputs 17 ps better than sign-off did. On run 37's layout the picks were read again in
OpenROAD, from sign-off's layout of run 37 with the router's parasitics of the final stage
(``build/fast/flow/6_final.spef``). The arrivals below are each register's early
clock arrival at FF on those parasitics, in a session with both corners loaded and in one with FF alone:

=============================================  ==============================================  ===========  ==========
who picks it, and how                          register                                        both         FF alone
=============================================  ==============================================  ===========  ==========
the flow as it runs: SS and FF, SDC first      ``u_engine.u_fft.stages[1].u_stage``            123.71 ps    not read
                                               ``.line_im[0][16]``
SS and FF, SDC after the parasitics            ``u_engine.u_fft.stages[1].u_stage.general``    125.79 ps    131.09 ps
                                               ``.u_multiply.k1_high[19]``
FF alone, SDC after the parasitics             ``u_recon.row_mask[9]``                         126.33 ps    131.18 ps
sign-off at FF, on its own parasitics          ``u_engine.u_fft.stages[1].u_stage``            125.63 ps    131.17 ps
                                               ``.line_tag[5][11]``
=============================================  ==============================================  ===========  ==========

The same pins read 5.3 to 5.4 ps earlier in the session with both corners loaded than in the one with FF alone,
so arrivals are compared within one session. On run 37 the flow's reference arrived 1.9 ps before sign-off's, so
the flow's hold at the inputs was the stricter one. On run 35 it arrived 17 ps after. The gap follows the
arrivals that the flow ranks without parasitics, and its sign changes from layout to layout. The 20 ps of
flow-only margin (``flow_input_hold_margin``) covers run 35's gap.

The flow's constraints can take sign-off's rule but not its register. Read after the parasitics (in the routed
stages the SPEF, before routing the placement estimate with the wire resistance set first), the flow's pick
came within 0.2 ps of sign-off's at FF on run 37 (125.79 against 125.63 ps in one session), although the flow
still ranks over both corners. Sourcing the SDC a second time, after the parasitics, does not serve: the helper
refuses to replace an input delay that has a reference pin, since OpenSTA can't. Sign-off's register itself is
known only after sign-off has run on the layout, and changes with it. The change is to read the parasitics
before ``read_flow_constraints`` in ``open_stage`` and ``open_routed_stage``, and then to take the 20 ps of
margin out. It is left to a later job. It moves the flow's picks, so it would be scoped to the speed grade,
while the released layouts must still rebuild byte for byte.

Checks
------

Every own check of the current layout runs on the speed grade, with the clock at 833 ps where it times the
functional mode. A further check compares the speed grade's LEF with release 1.2.1's (outline, pin names, places
and layers, M7 obstruction). Two abutted copies are timed flat at 833 ps.
