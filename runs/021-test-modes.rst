Run 21: scan capture and shift with scan_en timed, on release 1.1's layout
==========================================================================

Release 1.2 times the scan test as the top's test flow needs it, on release 1.1's routed, filled layout
(``build/eco/flow/6_final``, unchanged). The capture mode (``constraints/capture.sdc``) holds ``scan_mode`` high and
``scan_en`` low with both clocks at 10 ns and every port 3 ns in and out, and the shift mode now times ``scan_en`` as
a pin on both clocks (``scan_en_timed``). The protocol that both assume is in the integration notes (Scan test).
Sign-off's timing and crossing checks ran on ``signoff/adp_eco.toml`` with the three modes, twice while the
constraints were fixed, and the whole sign-off then ran once with ``--record`` (run 23).

The first run
-------------

``signoff run signoff/adp_eco.toml --only timing`` failed removal in capture at the four reset synchronizer
flip-flops, and passed every other item of all three modes:

.. code-block:: text

   fail removal/capture/SS: -0.056281 ns (at least 0), rst_n to u_rst_core.stages[0]$_DFF_PN1_/SETN; 4 of 4 endpoints miss
   fail removal/capture/TT: -0.048188 ns (at least 0), rst_n to u_rst_core.stages[0]$_DFF_PN1_/SETN; 4 of 4 endpoints miss
   fail removal/capture/FF: -0.043083 ns (at least 0), rst_n to u_rst_core.stages[0]$_DFF_PN1_/SETN; 4 of 4 endpoints miss

The pin's budget counts from the mean clock arrival (222 ps at SS), the release reaches SETN through the port buffer
40 ps later, and the synchronizers are clocked 54 ps after the mean, on a deep branch of the free tree. Functional
and shift modes cut hold and removal from the reset pins, so repair never saw these paths. With ``scan_mode`` high
the bypass (``OA22``: the pin when ``scan_mode`` is 1) takes each reset from its pin and nothing reads the four
flip-flops: the path classes check finds that every path from them ends at one of them. Their recovery and removal
only decide on which edge they leave the set state, and the test ends with both resets asserted (protocol step 6),
so the constraint timed a check that the protocol does not use. It was corrected, not the layout. A false path to
the four set pins passed sign-off, but the models' writer drops exceptions with ``-to`` (its warning is in
tools/README.rst), and the capture models then gave ``rst_n`` 284 ps of hold at SS against 152 ps on the chain
inputs (review T1). The constraint is therefore ``set_disable_timing -from CLK -to SETN`` on the four cells, which
the writer keeps, and the model's ``rst_n`` hold at SS fell to 120 ps.

The first run's exceptions check also failed, because we edited ``capture.sdc`` while it ran, so its audit read
other lines than its timing. That was our error, and the next runs left the constraints alone while they ran.

The second run
--------------

After the review (Foshan-ADP design review, Release 1.2 test modes) we tried false paths on the two crossing
combinations of ``scan_en`` (its ``clk`` delay to ``apb_pclk`` registers and back), so that each register would see
its own clock's delay alone. Sign-off rejected them twice:

.. code-block:: text

   fail paths: 2 of 20 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:56, ...:58
   fail crossings/shift: clk to apb_pclk: no bound on the paths to u_apb.carrier[0]$_SDFFE_PP0P_/SE ... and 98 more

A crossing must keep its bound, so the false paths were taken out again. The paths across the clocks stay under the
bound between the clocks (10 ns, hold cut), while every register is timed in full against its own clock's delay,
as the constraints now say. Slack, clocks, crossings, electrical, corners and the SDC check passed in both runs.

The whole sign-off
------------------

With the constraints fixed, ``signoff run signoff/adp_eco.toml -j 8 --record`` (run 23, commit 81bd423 with the
views of 2f67914) passed every check and wrote the new figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS adp_eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  slack        60 of 60 items passed
   PASS  crossings    12 of 12 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  frozen       11 of 11 items passed
   PASS  rebuilt      13 of 13 items passed
   figures: setup_slack_ns=0.020331 hold_slack_ns=0.00828 timed_endpoints=63740 exceptions=18 excepted_endpoints=19364

Against release 1.1's record the timed endpoints rose from 36,852 to 63,740 and the excepted ones from 2,306 to
19,364, because capture adds a mode and the shift mode now times both inputs of every scan mux and ``scan_en``'s
paths across the clocks fall under the bound between them. The hold figure fell from 10.1 to 8.3 ps (``scan_en`` in
shift).

Slack
-----

Sign-off's worst slack in each mode of the current layout (run 23 gives the same):

=====================  ==============  ==============  ==============  ==========================================
item                   SS              TT              FF              path
=====================  ==============  ==============  ==============  ==========================================
setup/func             +20.3 ps        +282.4 ps       +359.3 ps       FFT stage 3 at SS
hold/func              +32.1 ps        +17.6 ps        +10.1 ps        scan stitching (SI)
setup/shift            +4,820 ps       +4,864 ps       +4,889 ps       lockup latch to SI
hold/shift             +13.9 ps        +9.2 ps         +8.3 ps         ``scan_en`` to ``u_cfg.u_apb_side.hold[28]/SE``
setup/capture          +4,820 ps       +4,864 ps       +4,889 ps       lockup latch to SI
hold/capture           +32.1 ps        +17.6 ps        +10.1 ps        scan stitching (SI)
output_hold/capture    +79.1 ps        +51.6 ps        +36.4 ps        ``apb_penable`` to ``apb_pslverr``
recovery/shift         +9,697 ps       +9,775 ps       +9,818 ps       ``rst_n`` to ``u_rst_core.stages[1]/SETN``
=====================  ==============  ==============  ==============  ==========================================

Timing ``scan_en`` in shift made the thinnest hold of the block 8.3 ps at FF (before, 10.1 ps). No hold buffer was
added, since no path misses, and the layout is release 1.1's, byte for byte.

By path class
-------------

``make eco-check-paths`` on the same layout and constraints, setup at SS and hold at FF, in ps. Capture and shift
have the same functional classes as shift below them; the classes that differ from the functional mode come first.

======================  ==========  ===============  ===============  ===============
class                   endpoints   func             shift            capture
                        (capture)   setup / hold     setup / hold     setup / hold
======================  ==========  ===============  ===============  ===============
resets from the pins    933         (bounded)        6,653 / n/a      3,746 / 55.2
scan enable             (shift)     n/a              6,603 / 7.9      n/a
scan inputs             8           n/a              6,740 / 16.9     6,740 / 16.9
clock crossings         66          679 / n/a        9,738 / n/a      9,570 / n/a
scan outputs            8           n/a              6,665 / 58.2     6,665 / 58.2
clock-gate enables      5           n/a              6,330 / 87.2     6,330 / 87.2
scan stitching          8,507       288 / 10.0       4,818 / 10.0     4,818 / 10.0
reset synchronizers     2           810 / 16.2       9,869 / 16.2     9,869 / 16.2
chain ports             340         157 / 19.8       6,525 / 24.8     6,525 / 24.8
APB                     134         122 / 12.4       3,522 / 12.4     3,522 / 12.4
FFT stages              3,289       14.2 / 14.8      9,073 / 14.8     9,073 / 14.8
======================  ==========  ===============  ===============  ===============

No endpoint falls in no class in any mode. All 66 crossing endpoints of capture are D pins of scan flip-flops, which
take SI at every shift edge. The capture sessions find 4 reset synchronizer flip-flops, and every path from them
ends at the other stage of its synchronizer.

Models against flat timing
--------------------------

``make eco-check-models-MODE`` times the routed netlist flat in sta and the mode's Liberty model in a wrapper, at
SS, TT and FF, and compares each port's worst check (the mode's pins) within 10 ps. Bounds set with
``-ignore_clock_latency`` are shown apart, since a Liberty arc holds the clock latency that they leave out (the
resets' bounds in the functional and shift modes read up to 230 ps apart for that reason).

=========  ================================  ==================  ==================  ==========================
mode       pins judged                       largest, setup      largest, hold       result
=========  ================================  ==================  ==================  ==========================
shift      17 (``scan_in``, ``scan_out``,    0.72 ps at SS       0.26 ps at SS       pass
           ``scan_en``)
capture    417 (every port)                  7.02 ps at SS       14.80 ps at SS      fail at SS (5 pins) and
                                                                                     TT (2 pins)
func       399 (chain and APB pins)          7.02 ps at SS       14.80 ps at SS      fail at SS (4 pins) and
                                                                                     TT (1 pin)
=========  ================================  ==================  ==================  ==========================

Every misfit is a hold arc at an APB input, and the model is the tighter one:

.. code-block:: text

   capture SS hold apb_pwdata[2]: flat 75.50 ps (hold at u_apb.carrier[2]$_SDFFE_PP0P_/D), model 60.70 ps (hold), -14.80 ps apart
   capture SS hold apb_pwdata[15]: flat 61.90 ps (hold at u_apb.slot_map[15]$_SDFFE_PP0P_/D), model 47.44 ps (hold), -14.46 ps apart
   capture SS hold apb_presetn: flat 134.42 ps (hold at u_cfg.u_apb_side.u_sync_acknowledge.stages[0]$_SDFF_PP0_/D), model 122.54 ps (hold), -11.88 ps apart
   capture TT hold apb_presetn: flat 88.10 ps (...), model 77.26 ps (hold), -10.84 ps apart
   capture FF hold: 417 of the mode's ports timed in both runs, largest difference 7.53 ps at apb_pwdata[2]

These paths pass an ``AO32x1`` of the APB write decode with two inputs on one net. The layout tool's timer, which
writes the models, lets both inputs switch together, and its delay through the cell is 24.8 ps at SS where sta,
which times each input alone, reads 39.3 ps (``u_apb._197_``). The models are therefore up to 14.8 ps tighter than
flat timing on these hold arcs, and within 7.53 ps at FF. The functional models are release 1.1's, byte for byte,
and have the same misfit, which no earlier check looked at (the flat check of two abutted copies times the chain
pins alone). The shift and capture models come from the same writer, because OpenROAD's, tried for the capture
model at SS, wrote no early arcs, and its outputs' hold came out up to 106 ps looser than flat. The misfit is
listed and stays failing; the tolerance is the specification's.

What was not run: a capture simulation of the netlist, which would list the captured bits that depend on the
memories' outputs (review T3).
