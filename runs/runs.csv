run,name,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
002,baseline,4_cts,2.53,0.00,10.06,,,19709,the flow as found on the current RTL
003,tool-hooks,4_cts,2.53,0.00,10.06,,,19709,router options moved to the tools folder; same result
004,placed-gates,3_3_place,7.73,0.00,10.35,,,,gate failed: 56 supply pins of scan cells on no net
005,first-route,5_1_grt,11.22,0.00,10.02,1,,,detailed routing stopped: 2333 macro pins without access
006,macro-tracks,5_2_route,15.90,0.00,7.93,1,0,,macros moved onto the M4 tracks of their pins
007,eco-fill,5_3_eco,15.90,0.00,10.33,1,0,,fill stopped: no filler for the RVT rows
008,final,6_final,15.90,0.00,10.33,1,0,19765,fillers of each Vt
009,reset-bypass,5_1_grt,6.78,0.00,10.01,2,,,reset synchronizers kept whole in synthesis
010,grt-adjustments,6_final,33.79,0.00,10.70,0,0,19991,adjustments M2 0.4 and M3 0.3 and M4 to M7 0.15
011,reset-bypass-oa22,6_final,13.23,0.00,10.16,7,0,20027,bypass mux as OA22; crossings pass
012,grt-capacity,6_final,9.26,0.00,10.07,0,0,20033,adjustments M2 and M3 0.25 and M4 to M7 0.1; no overflow
013,macro-straps-m2,6_final,31.64,0.00,10.15,0,0,20066,M5 straps over memories at 1.08 um; detailed routing from M2
014,denser-grid,6_final,13.84,0.00,9.99,0,0,20067,"M7 straps 1.344 um apart, M8 and M9 10.8 um"
015,freeze-outline,6_final,13.84,0.00,9.99,0,0,20067,outline fixed at 158.976 x 238.410 um; same layout as run 014
016,closure-signoff,6_final,13.84,0.00,9.99,0,0,20067,"make signoff on a clean clone of 5824e6d: SIGNOFF PASS with the outline goal, every own check and equivalence passed; same layout as run 015"
017,release-1.0,6_final,13.84,0.00,9.99,0,0,20067,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 158491c: SIGNOFF PASS under the release bars, every own check and equivalence passed; release 1.0"
018,drc-draws,6_final,13.84,0.00,9.99,0,0,20067,"DRC alone with seeds 2 to 4 on the release layout: all pass, 169 of 384 windows checked over four draws"
019,flush-eco,6_final,13.84,0.00,9.99,0,0,20070,"release 1.1: flush ECO on release 1.0's routed layout; 29 cells added, none removed, resized or moved, 73 nets rerouted; full sign-off of the ECO recorded"
020,release-1.1,6_final,13.84,0.00,9.99,0,0,20070,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 66c1323: SIGNOFF PASS for release 1.0 and for the flush ECO, every own check and both equivalence steps passed; release 1.1"
021,test-modes,6_final,13.84,0.00,9.99,0,0,20070,"release 1.2: capture mode and scan_en timed in shift on release 1.1's layout; first run failed removal at the reset synchronizers in capture (-56.3 ps at SS), fixed in the constraints; the crossing false paths tried for scan_en failed sign-off and were taken out"
022,extraction,6_final,13.84,0.00,9.99,0,0,20070,"router's SPEF against sign-off's on release 1.1's layout: 9.5% more capacitance on M2 to M5 gives the 6 ps setup gap; models move by up to 12.8 ps on sign-off's parasitics"
023,test-modes-record,6_final,13.84,0.00,9.99,0,0,20070,"whole sign-off of adp_eco with func, shift and capture, recorded: SIGNOFF PASS, 30 passed; hold 8.3 ps at FF (scan_en in shift)"
024,release-1.2-candidate,6_final,13.84,0.00,9.99,0,0,20070,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 9b00e5f: SIGNOFF PASS for release 1.0 and for the current layout with func, shift and capture; eco-check-models-func and -capture fail on APB hold arcs at SS and TT; release 1.2 not declared"
025,models-inputs-alone,6_final,13.84,0.00,9.99,0,0,20070,"release 1.2: shift and capture models written with shared gate inputs timed one by one agree with flat timing within 0.96 ps (capture passes, was 14.8 ps); functional models kept as released, rewritten ones would move APB arcs by up to 15.08 ps; capture masks list 878 scan flops"
026,release-1.2-candidate-2,6_final,13.84,0.00,9.99,0,0,20070,"make signoff SIGNOFF_FLAGS=--release on a clean clone of b7efcd7: SIGNOFF PASS for release 1.0 and for the current layout with func, shift and capture; every own check passes but eco-check-models-func (functional models as released, 14.8 ps on APB hold); release 1.2 not declared"
027,capture-simulation,6_final,13.84,0.00,9.99,0,0,20070,"capture simulation of the routed netlist, 20 patterns on each clock with the memories read data unknown: 778 registers captured X, all in the capture masks; 100 listed never X; make eco-check-capture passes"
028,release-1.2,6_final,13.84,0.00,9.99,0,0,20070,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 390a4b8: SIGNOFF PASS for release 1.0 and for the current layout with func, shift and capture; every own check passes but eco-check-models-func (14.80 ps, open in signoff/pending); release 1.2 declared, not signed off in full"
029,drc-draws-current-layout,6_final,13.84,0.00,9.99,0,0,20070,"three more DRC draws (seeds 2 to 4) on the current layout, each 77 windows: all pass, no marker in a judged rule"
030,functional-models,6_final,13.84,0.00,9.99,0,0,20070,"release 1.2.1: functional models written with shared gate inputs timed one by one agree with flat timing within 0.89 ps (was 14.80 ps); chain-port arcs 0.00 ps from release 1.1; 723/505/554 arcs off the chain ports moved at SS/TT/FF (APB arcs and clk minimum period), listed in views/adp_moved_arcs.txt; extraction study over every mode leaves the derate at 0.91/1.06 and margins at 4/5 ps; both layouts rebuilt from scratch byte for byte"
031,release-1.2.1,6_final,13.84,0.00,9.99,0,0,20070,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 3885793 beside the locked files: SIGNOFF PASS for release 1.0 (lock judged) and for the current layout with func, shift and capture (lock judged); every own check passes on both, eco-check-models-func included; make exits 0; release 1.2.1 declared, signed off in full"
032,dense-layout,6_final,18.83,0.00,10.26,0,0,19903,"release 1.3 derivative: the patched netlist laid out anew in 138.24 x 207.36 um from 70% starting utilization; placed +34.67 ps, no overflow at global route (21.4% used), 0 routing violations; sign-off failed slew on one constant twiddle net of FFT stage 3 (27 pins at 325 ps over 320 ps), which the router's timer leaves untimed"
033,dense-signoff,6_final,18.83,0.00,10.26,0,0,19903,"release 1.3 derivative with the ECO stage's resize of that net's gate: SIGNOFF PASS adp_dense (func, shift, capture) recorded; every own check of the derivative passes; die 28,665 um^2, setup +24.9 ps, hold +6.7 ps (shift, TT), IR 1.60% / 1.35%"
034,release-1.3,6_final,18.83,0.00,10.26,0,0,19903,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 455688f beside the locked files: SIGNOFF PASS for release 1.0, the current layout and the derivative (func, shift, capture), the lock judged in all three; every own check and the three equivalence steps pass; make exits 0 after 215 minutes; release 1.3 declared, signed off in full"
035,fast-first-layout,6_final,4.21,0.00,9.29,0,0,19944,"release 1.4 speed grade: the patched RTL synthesized at 833 ps (50,111 cells, twiddle table flattened so stage 3's constant index folds) in release 1.2.1's floorplan; clk group +4.21 ps in the flow; sign-off setup +16.6 ps but hold missed at the chain and scan inputs at FF (-9.1 ps), from another reference register for the mean clock arrival"
036,fast-input-hold,6_final,19.07,0.00,10.34,0,0,19924,"speed grade with 20 ps more flow hold margin at the chain and scan inputs: sign-off slack passes (setup +31.5 ps, hold +9.9 ps); full sign-off failed crossings (a synchronizer's first stage fed a lockup latch) and power (bench at 941 ps)"
037,fast-signoff,6_final,4.70,0.00,9.33,0,0,19924,"speed grade with the stitching fix and its own design description at 833 ps: sign-off 28 passed, failed only rebuilt (views copied after the check ran); setup +13.9 ps, hold +9.7 ps, 74.1 mW, drop 1.81%, SLVT 7.8%; every own check passes"
038,release-1.4-first,6_final,4.70,0.00,9.33,0,0,19854,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 67c183f beside the locked files, in two lanes: SIGNOFF PASS for release 1.0, the current layout and the derivative; the speed grade passed 29 checks and failed only record (no rows in runs/signoff.csv); every own check and the four equivalence steps pass; all released views rebuilt byte for byte after the stitching change; make exits 2 after 171 minutes; the speed grade's figures then recorded by sign-off with --record (PASS)"
039,release-1.4,6_final,4.70,0.00,9.33,0,0,19854,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 9ee3418 beside the locked files, in two lanes: SIGNOFF PASS for release 1.0, the current layout, the derivative and the speed grade (func, shift, capture), the lock judged in all four and the speed grade's record judged; every own check and the four equivalence steps pass; make exits 0 after 172 minutes; release 1.4 declared, signed off in full"
040,release-1.5-mends,6_final,8.16,0.00,9.53,0,0,19951,"release 1.5: the four mends (transform rounding, carrier change, status return across a core reset, reset assertion through the synchronizers) as an ECO on release 1.0's layout for the current layout (72 cells added, 21 removed) and new runs of the derivative and the speed grade; the derivative's constant twiddle nets resized by a rule; SIGNOFF PASS for each (current layout setup +20.3 ps, derivative +18.5 ps with hold +4.4 ps, speed grade +15.5 ps); every own check passes; figures of this row from the speed grade's flow"
041,release-1.5,6_final,8.16,0.00,9.53,0,0,19951,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 64d7537 beside the locked files, in two lanes: SIGNOFF PASS for release 1.0, the current layout, the derivative and the speed grade (func, shift, capture), the lock and the record judged in each; release 1.0's views byte for byte; every own check and the four equivalence steps pass; make exits 0 after 74 minutes; release 1.5 declared, signed off in full; figures of this row from the speed grade's flow"
042,clk-period-limit,study,,,,,,,"the longest clk period of the configuration transfer, derived from the RTL with the synchronizer's metastable cycle counted: a reset that cuts the handshake short leaves the held word one apb_pclk cycle after the request drops, so 3T + 941 ps <= P binds (1,353 ps); the interface states (P - 1 ns) / 3, 1.33 ns at 5 ns; make cfg-ratio-study (5,360 RTL runs) finds the first misses at the derived bounds and none at or below 1,343 ps; no layout or view changed"
043,release-1.5.1,6_final,8.16,0.00,9.53,0,0,19951,"make signoff SIGNOFF_FLAGS=--release on a clean clone of b6c53ac beside the locked files, in two lanes: SIGNOFF PASS for release 1.0, the current layout, the derivative and the speed grade (func, shift, capture), the lock, rebuilt and record judged in each, with the held configuration word's new waiver reason; every own check and the four equivalence steps pass; make exits 0 after 101 minutes; release 1.5.1 declared, signed off in full; figures of this row from the speed grade's flow"
