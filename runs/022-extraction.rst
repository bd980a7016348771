Run 22: the router's extraction against sign-off's
===================================================

Release 1.0's notes left one correlation open: on the router's parasitics our STA read about 6 ps less setup
slack at SS than sign-off, which extracts afresh. The hand-off views rest on the router's parasitics, so we traced
the gap on release 1.1's layout (``build/eco/flow/6_final``) at commit fc1f467, against the extraction of sign-off
run 21 (``signoff run signoff/adp_eco.toml --only timing``, its ``parasitics`` folder).

Method
------

Each SPEF was timed in an sta session of its own on the routed netlist ``build/eco/views/adp.v`` with the kit's
Liberty of the corner and ``constraints/func.sdc``. On sign-off's SPEF this gives sign-off's own figures exactly
(+20.331 ps setup at SS, +10.103 ps hold at FF). We paired the stages of the 20 worst setup paths of each SPEF,
took each net's figures from both files with ``scripts/spef_compare.py``, and took its wire length by layer and
its vias by cut layer from ``6_final.def``. Capacitance and resistance were then fitted per um and per via over
all 59,783 signal nets. Sign-off's extractor was also run again with one setting changed at a time.

Setup at SS
-----------

The 20 worst endpoints of each SPEF make 22 endpoints, and every one has the same worst path, pin for pin, on both.
The router's SPEF reads 5.8 to 11.3 ps less slack on each. On the worst path the data arrives 5.6 ps later and
the clock skew costs 0.6 ps more. Summed along the paths, the cells take the whole change (+5.5 to +10.9 ps on the
data path), and the wires differ by no more than 0.2 ps.

=========================================================  ==============  ================  ======
endpoint (``/D``)                                          router (ps)     sign-off (ps)     change
=========================================================  ==============  ================  ======
``u_engine.u_fft.stages[3].u_stage.constant.p_re[23]``      +14.2          +20.3             -6.1
``u_engine.u_fft.u_stage0.u_multiply.k2_low[24]``           +18.0          +25.8             -7.8
``u_predict.u_nlms.u_mac.high[68]``                         +22.5          +33.6             -11.0
``u_select.u_power.real_low[22]``                           +25.7          +32.8             -7.1
=========================================================  ==============  ================  ======

Net by net
----------

Each stage of these paths is 0.8 to 1.9 ps slower on the router's parasitics. The nets with the largest change:

============================================  ==================  ===============  ==============  ===============  ==============
net                                           wire M2/M3/M4 (um)  C (fF) router /  coupling (fF)   R (ohm) router   stage (ps)
                                                                  sign-off         router /        / sign-off       router /
                                                                                   sign-off                         sign-off
============================================  ==================  ===============  ==============  ===============  ==============
``u_engine.u_fft.u_stage0._0073_``            2.7 / 5.1 / 0       1.249 / 1.020    0.000 / 0.333   394 / 399        78.40 / 76.48
``u_engine.u_fft.stages[2].u_stage._0111_``   5.0 / 3.9 / 7.2     2.499 / 2.241    0.109 / 0.829   872 / 890        110.36 / 108.93
``u_engine.u_out._0025_``                     0.8 / 2.1 / 0       0.469 / 0.310    0.000 / 0.013   173 / 176        69.30 / 67.97
``net4051`` (also 21.6 um M6, 16.5 um M7)     6.9 / 4.9 / 5.5     10.402 / 9.665   2.058 / 4.128   2,512 / 2,571    57.60 / 56.43
``net2580``                                   6.3 / 7.4 / 0.9     2.605 / 2.254    0.296 / 0.984   1,238 / 1,267    55.43 / 54.34
============================================  ==================  ===============  ==============  ===============  ==============

Over the 366 nets of these paths the router's wire capacitance is 17% higher at the median, and far less of it is
coupling (39 against 104 fF in all). Its resistance is 2.2% lower. The Elmore delays of the wires agree within
0.2 ps. With the cells' pin capacitance added, the load that each driver sees grows by 2.1% at the median, and that
is what slows the stages.

Diagnosis
---------

The gap is the capacitance model. Over the whole design the router books 66.89 pF and sign-off 61.06 pF, 9.5% more,
and 25% of it as coupling on signal nets against sign-off's 46%. The change in each net follows its wire length by
layer, so it is a model difference per layer rather than a few odd nets.

=============================  =====  =====  =====  =====  =====  =====
C per um (fF), fit             M2     M3     M4     M5     M6     M7
=============================  =====  =====  =====  =====  =====  =====
router                         0.178  0.150  0.153  0.155  0.141  0.132
sign-off                       0.155  0.138  0.144  0.144  0.141  0.138
=============================  =====  =====  =====  =====  =====  =====

Via resistance is not the cause. Both sides use the same cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8). The router reads them from the database, where the flow's settings left them, and
sign-off sets them itself. A net differs by about 0.6 ohm a via in the router's favour, because sign-off counts the
wire's end extension at each landing, which would make the router faster, not slower. Neither the router's patches
(sign-off's SPEF is the same file with all 63,021 of them stripped from the DEF), nor merged segments (no merging
moved the worst slack by 0.02 ps), nor the state of the database (the router gives the same totals from its
database, from the DEF and with the layers' stored R and C cleared) moves the result. Why the router's model books
more capacitance on M2 to M5, and more of it to ground, cannot be seen from outside its extractor, and which model
is closer to silicon cannot be told without a reference extraction.

Hold at FF
----------

The worst hold path is the same scan input on both (+9.97 ps on the router's SPEF, +10.10 ps on sign-off's). The
extra capacitance makes most data later, so the router's reading is the optimistic one for hold nearly everywhere:
on the worst path of every class but scan stitching and APB, by up to 3.9 ps (grid writes, +20.73 against +16.85 ps)
and on single endpoints by up to 8.1 ps (``u_predict.u_state_odd.u_macro/wd_in[141]``). Every hold slack stays
positive on sign-off's parasitics, as sign-off shows.

The hand-off views
------------------

Every Liberty model and SPEF in the views rests on the router's extraction: ``flow/views.tcl`` extracts in the
functional model's session and writes the SPEF, and the shift and capture models read that SPEF. The router's three
SPEFs differ only in the last digit of 44 to 55 values, and sign-off's three are one file. We rebuilt the three
functional models with sign-off's SPEF in the same session (the functional models from the router's SPEF come out
byte for byte as committed) and compared them with ``scripts/checks/lib_compare.py``. The differences, router's
model less sign-off's, at the typical point and over every table:

=====================================  ====================  ============  ============  =====================================
arcs                                   SS (ps)               TT (ps)       FF (ps)       the router's model for the top
=====================================  ====================  ============  ============  =====================================
chain clock to output, early           -3.7 to +12.8         -3.2 to +8.5  -2.5 to +5.7  optimistic for hold, on 158 of 170
chain clock to output, late            -3.7 to +12.4         -2.9 to +8.4  -2.6 to +5.6  pessimistic for setup but for a few
                                                                                         outputs on M6 (up to 3.7 ps)
chain input setup                      -3.6 to +2.9          -2.5 to +2.0  -1.9 to +1.5  optimistic where lower (57 to 74)
chain input hold                       -2.7 to +3.4          -1.9 to +2.4  -1.5 to +1.8  optimistic where lower (29 to 32)
APB input setup                        -0.8 to +10.9         -0.6 to +6.9  -0.4 to +4.7  pessimistic
APB input hold                         -4.6 to +0.8          -2.9 to +0.5  -2.2 to +0.4  optimistic (``apb_penable`` worst)
APB outputs, early                     +0.8 to +5.3          up to +3.4    up to +2.3    optimistic for hold
=====================================  ====================  ============  ============  =====================================

As ratios of the delay arcs of every chain and APB pin, sign-off's early values are at least 0.974 (chain) and
0.964 (APB) of the router's at SS, 0.976 and 0.967 at TT, 0.980 and 0.971 at FF, and its late values at most 1.007,
1.007 and 1.009 of them. The functional models stay as released (release 1.1's, byte for byte), and the integration
notes (Timing models) give the top the derate and margins that cover these differences.

What was not done: setup was compared path by path at SS and hold at FF, in the functional mode alone; the test
modes rest on the same SPEF and were not compared separately.
