Foshan-ADP design review
========================

Reviewers who had no part in the plan worked concrete cases through it step by step, and the plan was then fixed
for every fault they could show. Names in code type are the testbench's runs (``+test=NAME``, Foshan-ADP
testbench, Runs) and make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - Eight copies put 8,192 result beats on one prediction chain every 8,300 cycles, so each copy gets one beat
       in eight cycles. Sending a user's 1,024 beats during P4's 2,048 cycles stalled the engine for about 6,100
       cycles, and every other user was dropped as an overrun.
     - serious
     - P4 writes its results back into the grid, and the drain empties that grid at the copy's slot rate during the
       next period while the tap refills it behind the drain. The row interleaves the carriers (Foshan-ADP
       integration notes, Row traffic). Sending carriers in staggered blocks was not chosen, because it ties every
       engine to the row's phase.
     - ``rates`` (one beat in eight, two slots, no overrun) and ``workload`` (``user_cycles`` 8,248).
   * - R2
     - A result beat held one antenna and a subcarrier pair, but P4 transforms one subcarrier at a time. No beat was
       complete for 32 cycles and then 32 were, which needed a 2 kbit buffer that no unit had.
     - serious
     - A result beat holds two antennas of one subcarrier, both taken from one grid word (Foshan-ADP interface,
       Prediction chain and Drain order).
     - Every run compares each result beat's data and sideband with the reference model.
   * - R3
     - With estimates sent antenna by antenna, a grid word held four subcarriers of one antenna and was last read
       by P1 at cycle 96 to 127, while P1 had to write its first results into a word at about cycle 40. The
       full-word write destroyed estimates not yet read.
     - serious
     - Estimates arrive by subcarrier pair and then by antenna, the tap pairs antennas 2j and 2j+1, and every pass
       has its address map (Foshan-ADP plan and specification, Grid word maps).
     - The model's grid check on every user of every run, and ``broken`` (a user out of order is dropped and
       counted).
   * - R4
     - P3 and P4 of a user ran in the next user's period, so the last user of an SRS occasion left one occasion
       late and a lone user never left.
     - serious
     - All four passes of a user run in one period. P3 first runs the rows that certainly hold no kept bin while
       the predictor works.
     - ``last``, and the end of every run, which waits for all expected results.
   * - R5
     - With a slot map of zero P4 stalled, and a new slot map waited for a user boundary that waited for P4, so the
       copy hung.
     - serious
     - SLOTMAP takes effect at once, and the engine never waits for slots.
     - ``starve`` (slots taken away in mid-drain and restored).
   * - R6
     - Request and acknowledge of the configuration transfer are back at their reset values after an even number
       of writes. An APB reset alone left the core on the old carrier while reads showed the defaults, and a core
       reset alone left the core on the defaults while reads showed the written values. A second write during a
       core reset stalled the bus.
     - serious
     - After its reset the APB side sends every register once. After a core reset the core asks for a reload and
       takes no user until it has landed. Writes complete while the core is in reset.
     - ``core_reset`` and ``apb_reset``, each with read-back and a first-cycle access.
   * - R7
     - A core reset upstream cut a user short, and a tap that counted beats completed the grid with the next user's
       first beats, so every later user straddled two. A carrier change at the engine's boundary mixed two
       carriers in one grid.
     - serious
     - A user opens only on its first beat, every beat is checked against the one expected next, a broken user is
       dropped whole and counted, and the carrier ID is taken between users.
     - ``broken`` (gap, repeat, another user's beat, early ends) and ``config`` (carrier change in mid-user).
   * - R8
     - At K = 12 four stored bins matched nothing and stayed valid. When one of them came back into the top 12 two
       users later it resumed stale history instead of starting cleared, and K back at 16 revived old slots.
     - serious
     - A user's index words are rewritten after its predictions, so a slot is valid only while it holds a bin kept
       this time.
     - ``kbins`` (K 16 to 12 and back, a bin that returns two occasions later).
   * - R9
     - At FF the neighbour's east register reaches our west register through about 2 um of wire with about 43 ps
       of clock-to-output. Hold needs about 50 ps for the uncertainty, the 30 ps window of the port registers and
       OCV across two clock trees that share nothing below the pins.
     - serious
     - The minimum input delay of the chain ports is taken from the neighbour's earliest arrival, so hold is
       repaired inside the block.
     - Flat timing of two abutted copies against the Liberty models (``make check-flat``), hold at FF on every chain
       path.
   * - R10
     - The kit's SRAM model drives the read data unknown while the enable is low, so a stall lost the word in
       flight.
     - minor
     - The engine never stalls, and a unit that stalls holds its SRAM read data in its own register.
     - The predictor's unit test with random stalls (tests/units/bins), and gate simulation of the netlists with the
       kit's memory models under sign-off.
   * - R11
     - An APB write in the first cycle after the APB reset completed while the registers were still in reset, and
       was lost.
     - minor
     - ``apb_pready`` is low while the synchronized APB reset is asserted.
     - ``apb_reset`` (a write that waits on the reset completes at the third edge).
   * - R12
     - Sorter ties went by arrival, and P2's bit-reversed output brings index 32 before index 1.
     - minor
     - The sorter key is the power with the inverted bin index below it (35 bits), so ties go to the lower index.
     - ``ties`` (an all-zero user, and a tie at the K-th place).
   * - R13
     - Every transform stage halves, so the round trip divides by 2,048 and a single path of amplitude 0.5 comes
       back at 8 LSB.
     - minor
     - None, because the requirements fix the scaling. The gain is stated in Foshan-ADP interface, Prediction
       chain, and in Foshan-ADP integration notes, Chain latency and gain.
     - Every run compares exact values; the model's single-path round trip returns 8 LSB.
   * - R14
     - The waits between passes, counted as latency to the first output, came to 144 cycles, over the 108 cycles
       that 8,300 leave beyond the 8,192 cycles of the passes.
     - minor
     - Each wait counts from a pass's last read to the next pass's first read, within 50 cycles. With W12 = 16 and
       W34 = 40 a period is 8,248 cycles.
     - ``workload`` (``user_cycles`` 8,248, within 8,300).
   * - R15
     - The south engine is about 275 um of wire from the north clock pin, which takes about 295 ps of the 350 ps
       insertion limit, and a bank mirrored about the X axis adds about 60 ps.
     - minor
     - Macros are placed R0 or MY only, the clock gates hang on the free tree near their units, and the clock
       stage's figures are read on every placement.
     - ``make check-clock`` on the routed layout (run 15): insertion 280 ps, skew 21 ps over the registers and
       37 ps with the memory clock pins.
   * - R16
     - K was both a synthesis size and a register, so a test at K = 16 could not run if synthesis settled at 14.
       The cell estimate also left out the stored predictions.
     - minor
     - ``K_MAX`` sizes the sorter and KBINS is at most ``K_MAX``. With the stored predictions counted, the estimate
       is about 1,500 cells over the range of ``K_MAX``.
     - ``kbins`` at K = 16, 12 and 1, with INFO giving ``K_MAX``.

A second reading of the plan against the requirements found five more cases, which were fixed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - S1
     - Traffic that obeyed the row's rules could still be dropped as an overrun when a user's beats spread over
       almost the whole 8,300 cycles between users.
     - serious
     - The row's rules add that a user's beats span at most 8,192 cycles from first to last (Foshan-ADP
       integration notes, Row traffic).
     - ``rates`` (two users span the full 8,192 cycles, users 8,300 cycles apart).
   * - S2
     - A copy in reset sent beats that later copies read as an offered slot 0 in every cycle, so the owner of slot
       0 filled cycles that belonged to other carriers.
     - serious
     - Empty beats carry a slot-valid bit (side[4]). The head sets it, reset clears it in every chain register,
       and a copy fills only a beat that has it set (Foshan-ADP interface, Prediction chain).
     - ``core_reset`` (slot-valid low at ``pred_out`` during the reset).
   * - S3
     - A new carrier ID left the old carrier's bin history valid, so a matching bin resumed another carrier's
       history.
     - serious
     - When the first user under a changed carrier ID reaches bin matching, all 32 per-user valid flags are
       cleared. This also covers an APB reset that returns the ID to 0.
     - ``config`` and ``apb_reset`` (every bin starts afresh after the change).
   * - S4
     - The transform's first-stage delay line is a register file that reset cannot clear. Valid tags left in it
       could survive a core reset and reach the sorter as bins of an aborted user.
     - serious
     - After a core reset the valid bit read from the delay line is forced to zero until 32 words have been
       written, and an invalid word is written whenever the stage is bypassed or idle.
     - ``core_reset`` (resets in P2 and in P3), and the engine's unit test, which fails with the masking removed.
   * - S5
     - The outline width was not tied to the M7 pitch, so the reserved M7 tracks of abutted copies would drift off
       the chip's grid.
     - serious
     - The width is a multiple of 1.728 um (32 sites of 54 nm, 27 M7 tracks of 64 nm).
     - ``make check-floorplan`` (the reserved tracks fall on one grid across eight abutted copies).

The reference model's grid check, run on the fixed plan, found one more fault in P4's write map.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - M1
     - P4 wrote the words of the last quad in slot order. With one kept row at angle 31, slot 0's word is read last
       at cycle 2,047 of P4 but was overwritten at 2,018 + R, so a pipeline depth under 30 destroyed a sample not
       yet read.
     - serious
     - The slots of P4's later groups are rotated by the number of stored rows, so the used slots, whose rows are
       read last, take the last groups of each quad. Any depth from 15 up is then safe (Foshan-ADP plan and
       specification, Why in place is safe).
     - The model's grid check over row sets that include a single row 31, at depths 16, 20 and 24, and every
       testbench user.

Reading run 15's sign-off reports and own checks for closure raised six more items.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - C1
     - The clock report judged insertion and skew over the flip-flops alone. The eight memories' clock pins, which
       hang on buffers of their own, were printed but held to no limit, although the grid read depends on them.
     - serious
     - The report gives each memory clock pin's latency beside the registers' range and holds the registers and
       memory pins together to the insertion limit (350 ps) and the skew limit (80 ps). No pin was outside, so
       the tree was left as built.
     - ``make check-clock``, and its test with a memory far off the registers, which fails.
   * - C2
     - The record of the equivalence step gave a pass without the number of compare points proven, and the 957
       of 26,922 points that sign-off's RTL check leaves to random simulation were not located.
     - minor
     - The step's result is recorded with its compare points (all 1,458 proven, none undecided), and an undecided
       point is stated to fail the step. The 957 points are located by unit, with the reason they stay unproven.
     - ``make equiv``; the closure record, Equivalence.
   * - C3
     - The flat-pair check printed its path count as fixed text, so a lost chain pin would not have shown.
     - minor
     - The check counts the paths it times and fails when the count differs from the chain pins in the LEF.
     - ``make check-flat``, and its test with a LEF that lists one pin more, which fails.
   * - C4
     - The clock stage was still called a trial in the flow, the make targets and the README.
     - minor
     - It is named as the production clock stage, and the trees as built are described (Foshan-ADP plan and
       specification, Clock trees).
     - ``make cts`` and ``make clock-cts``.
   * - C5
     - The four risks of the requirements had no measured figures.
     - minor
     - Each risk is given with the figure of the signed-off run and what limits it (Foshan-ADP plan and
       specification, Risks).
     - ``make check-paths``, ``make check-clock`` and the bench runs named there.
   * - C6
     - The sign-off record gave the worst slack of the whole block only, so the top-level team could not see
       where the margin is thin.
     - minor
     - The closure record gives the worst setup slack at SS and hold slack at FF of each path class, and the hold
       buffers that repair added, by unit.
     - ``make check-paths``.

Release 1.1 history flush
-------------------------

The plan of the flush (Foshan-ADP history flush) was reviewed, before the patch was written, against the
requirements, the interface and the release 1.0 RTL, with no part in the change. The review worked the handshake
and its reload, both resets, the carrier change, the bin matching pipeline and scan through it, and ran two of the
cases in a simulation of the release 1.0 modules. The plan was then fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - F1
     - The APB write case ended with ``default: kbins <= ...``, safe only while every other offset was an error. A
       write of 1 to CONTROL set K to 1 and a write of 0 set it to 0 (reproduced in simulation). With the new
       registers behind the registers' clock gate, a copy would also have written the register on the bus.
     - serious
     - KBINS gets an arm of its own and no arm writes on CONTROL. ``flush_wanted`` and ``hold[28]`` are on the
       free ``apb_pclk`` tree, and the gate keeps its enable.
     - ``apb_reset``: writes of 0, 1 and 0xFFFFFFFF to CONTROL, then every register read back.
   * - F2
     - A write during a core reset is not taken with the reload when it comes after the reload's copy (2 to 3 APB
       cycles into the reset). In simulation the core took the old CARRIER, became ready, and took the new one 30
       ``clk`` cycles later. The interface said the reload carried it, for every register.
     - moderate
     - No change of function, since release 1.1 asks for one change only. The interface now gives the window, and
       the flush's rows say that a flush written during the reset goes with the transfer after the reload,
       before any user can reach bin matching.
     - ``core_reset``: a flush written during the reset, FLUSH read during and after it.
   * - F3
     - Every outcome was tied to bin matching, which no port shows, so a testbench written from the interface
       could not place a flush where its outcome is fixed.
     - moderate
     - The interface gives the bounds in port terms: every user whose last estimate beat enters after FLUSH has
       read 0 starts afresh, and a flush written after a user's first result beat has left does not change that
       user's results. Between them the outcome is free.
     - ``workload`` and ``config``, which place every flush by these bounds.
   * - F4
     - Each scan register inverts, so a register added to a chain of 1,199 makes it return its input as it is,
       and the top's patterns, made from the release 1.0 table, fail on it.
     - moderate
     - The plan and the integration notes give the new lengths and inversions (chain 1: 1,200, not inverting;
       chain 7: 99), and the top's patterns must be made again.
     - ``make eco-check-scan`` on the ECO's layout.
   * - F5
     - The plan left the clock of the core's flush register open. On the predictor's gated clock, which is off
       for about 95% of a user period, the take would be missed.
     - minor
     - ``cfg_flush`` sits in the core side of the transfer on the free ``clk`` tree, beside the take, and the
       predictor's start of bin matching clears it.
     - ``make eco-equiv`` and sign-off's ``equiv`` and ``rtl`` checks on the ECO's netlist.
   * - F6
     - Three statements become false with the change (a read returns the written value, the 28-bit held word,
       no register shows when the core has taken a write), and release 1.0's ``apb_reset`` run expects an error
       at offset 0x18.
     - minor
     - The interface and the integration notes are amended, and the run writes CONTROL instead.
     - ``apb_reset``.

Release 1.2 test modes
----------------------

Before the capture constraints were final, they were read against the requirements, the interface, the capture
protocol (Foshan-ADP integration notes, Scan test) and the SDC of both test modes by a reviewer with no part in
them. The review worked each case on the routed netlist of release 1.1 in sta at SS and FF, and ran sign-off's
timing and crossing checks on a copy of the project. One case had been found by sign-off before the review began:
the first capture run failed removal at the four reset synchronizer flip-flops (-56.3 ps at SS, -43.1 ps at FF,
run 21).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - T0
     - With ``scan_mode`` high the tester may release ``rst_n`` 0 ps after the edge, which reaches the
       synchronizers' set pins 40 ps later while their clock arrives 54 ps after the mean. Removal failed at all
       four.
     - moderate
     - With ``scan_mode`` high the bypass takes each reset from its pin and nothing reads the four flip-flops, so
       their recovery and removal only decide on which edge they leave the set state. The capture constraints
       disable both checks there, and the protocol says so. A false path to their set pins, tried first, served
       sign-off but not the models (T1).
     - The capture sessions of ``make eco-check-paths``: every path from the synchronizers ends at one of them.
   * - T1
     - The models' writer drops exceptions with ``-to``, so the capture models still carried the synchronizers'
       removal, 284 ps of hold on ``rst_n`` at SS against 152 ps on the chain inputs.
     - moderate
     - The exception is written as disabled arcs, which the writer keeps. The capture model's ``rst_n`` hold is
       then 120 ps at SS.
     - ``make eco-check-models-capture`` on ``rst_n`` and ``apb_presetn``.
   * - T2
     - The integration notes still said that the top owes the resets no timing, listed no test-mode views, said
       that the models hold no shift-mode timing, called the synchronizers cleared where they are set, and had
       the clock gate's latch holding while the clock is low.
     - moderate
     - Corrected. In capture both resets are test inputs of their own clocks with the budgets of every other pin.
     - Foshan-ADP integration notes, Resets and synchronizers, Hand-off views, Timing models and Scan test.
   * - T3
     - The memories read and write on every shift edge at addresses of the partly shifted state, so their read
       data at the capture edge is unknown, and the protocol did not say so.
     - minor
     - The protocol tells the pattern generator to treat the memories as black boxes and mask every captured
       bit that depends on them, and ``views/adp_capture_masks.txt`` lists those bits, 878 scan flip-flops.
     - ``make eco-capture-masks`` (run 25), a structural trace of the routed netlist, and ``make
       eco-check-capture`` (run 27), a capture simulation with the read data unknown, in which every register
       that captured X is listed. Both have tests.
   * - T4
     - No reset was required when the test ends, so the core would start from the last shifted state.
     - minor
     - Step 6 of the protocol asserts both resets before ``scan_mode`` falls and releases them as at bring-up.
     - Protocol only.
   * - T5
     - The shift mode's reset bound gave the synchronizer as its reason, which ``scan_mode`` bypasses in shift.
     - minor
     - The shift constraints say why the bound stands there: every register takes SI, and capture times the
       pins' paths as data.
     - ``constraints/shift.sdc``.
   * - T6
     - ``scan_en``'s delay on ``apb_pclk`` puts every path from it to a ``clk`` register under the bound between
       the clocks too, which raises the excepted endpoints and moves the recorded hold figure.
     - minor
     - Each register is still timed in full against its own clock's delay, which the constraints now say. False
       paths on the crossing combinations were tried and failed sign-off, which asks that a crossing keep its
       bound (run 21). The sign-off record was written again (run 23).
     - Sign-off's ``constrained``, ``exceptions`` and ``record`` checks.

Worked through with no finding: untimed paths (check_setup clean in both modes at SS and FF), the width of the
cross-clock hold exception in capture (35 and 31 ``u_cfg`` D pins, no port or scan pin), a capture edge on both
clocks in one cycle (31 ``clk`` endpoints would miss hold by up to 68.8 ps at FF, which step 4 of the protocol
forbids), shift edges at non-scan elements (no memory input has a path from ``apb_pclk``, and the lockup latches
are in chain paths only), resets through the bypass in capture (setup and hold met), the clock gates' enables and
test enables (ENA hold at least 177.7 ps and SE hold at least 134.0 ps at SS), ``scan_en`` transitions (timed on
both clocks, thinnest hold 8.3 ps at FF), ``scan_mode`` (it reaches only the two bypasses), and the capture port
budgets against the specification's limits.

Release 1.2.1 functional models
-------------------------------

Before the release run of release 1.2.1, the rewrite of the functional models was read by a reviewer with no part
in it, against the requirements, the integration notes' instructions to the top (Timing models), the writer's
setting in the flow and the comparison with release 1.1's models. The review ran each case in a clone and build
folder of its own, at commit d0e0854. One case had been found while the table of moved arcs was first read (M0).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - M0
     - Each output arc stands in the models twice, the early delays in the group with ``sdf_cond`` and the late
       ones in the other. Run 25 took both groups together, so it read the 8.36 ps on ``apb_pclk`` to
       ``apb_prdata`` as a loss of hold at the top's receivers and the 13.86 ps into ``apb_pslverr`` as a longer
       setup path. The first is a late arc and the second an early one, so both give the top slack.
     - moderate
     - The notes give the moved arcs by class with early and late apart, and run 30's record corrects run 25's
       reading.
     - ``scripts/model_ratios.py`` fails where an early group lies above its late one. Test
       ``test_table_tells_early_delays_apart``.
   * - M1
     - The notes said that only APB arcs moved. The minimum period of ``clk`` fell by 1.47 ps at SS and 0.38 ps at
       FF, and the table, which covered ``apb_*`` pins only, did not show it.
     - moderate
     - The table covers every arc off the chain ports, and the notes name the ``clk`` change.
     - ``views/adp_moved_arcs.txt``. Test ``test_table_lists_a_clock_pin_arc``.
   * - M2
     - The 0.01 ps limit on chain-port arcs equals the models' last digit, so a step of one digit passed or failed
       by floating-point rounding (83.82 to 83.83 ps failed, 87.04 to 87.05 ps passed).
     - moderate
     - Differences are rounded to 1e-6 ps before they are judged, so one digit passes and two fail.
     - Test ``test_chain_arc_moved_by_the_models_last_digit_passes``, which fails without the rounding, and test
       ``test_chain_arc_moved_over_a_hundredth_fails_without_a_table``.
   * - M3
     - Against release 1.1 the APB arcs had been held within 0.5 ps, and now any APB move passes once the
       committed table is made again. No pin's capacitance was limited.
     - moderate
     - Every pin's capacitance is held within 0.001 fF of release 1.1's. The APB arcs are allowed to move, since
       the models now follow the layout, and no bound was put on moves against the top. Every move shows as a
       change of the committed table, which the check compares with a fresh one, and the notes tell the top the
       direction of each class.
     - Test ``test_table_pin_capacitance_over_max_ff_fails``. ``make eco-check-libs`` compares the tables.
   * - M4
     - Neither the table nor the notes said which rows hold early delays, which run 25 misread (M0).
     - moderate
     - The table has a ``delays`` column, and its header and the notes say which group is early.
     - Test ``test_table_tells_early_delays_apart``.
   * - M5
     - ``make eco-check-libs`` read release 1.1's models from the release commit with ``git show``, so it failed
       in a shallow clone or a copy without history.
     - minor
     - The target checks ``views/release-1.1`` against the SHA-256 of the release commit's files.
     - Run 30, in which the target's SHA-256 step failed on one changed byte of ``views/release-1.1/adp_tt.lib``.
   * - M6
     - The specification's driver and load were written into the Makefile, not read from the constraints, and a
       driver library of another corner passed.
     - minor
     - Both are read from ``constraints/common.sdc``, which becomes a prerequisite with the kit's libraries, and the
       driver library's voltage and temperature must be the model's.
     - Test ``test_driver_library_at_another_voltage_fails``.
   * - M7
     - The setting left no trace in the logs, and release 1.0's rule kept the default only by leaving the variable
       out.
     - minor
     - The view session prints a line when the setting applies, and release 1.0's rule sets it to 0.
     - The view logs of run 31. Release 1.0's views equal ``views/release-1.0``, byte for byte, in sign-off's
       ``rebuilt`` check.
   * - M8
     - The README, the comment of the tools' make include and the header of the current layout's sign-off
       configuration still described the functional models as released and the check as open.
     - minor
     - Amended.
     - Documents only.
   * - M9
     - The extraction study (``make eco-extraction-study``, ``scripts/model_ratios.py`` and its tests) may read as
       a comparison study, which the requirements put out of scope.
     - minor
     - Kept. The integration notes give the top a derate and margins whose basis must be measured on the models
       that are handed off, and the target makes that measurement again from committed files. It is no check and
       no part of ``make signoff``.
     - Run 30.

Worked through with no finding: release 1.0's views rebuilt from a clean checkout with the new setting in the tree
(all six equal ``views/release-1.0``), the fourteen current views rebuilt, a model of the current layout written
by hand without the setting (byte for byte release 1.1's), five rows of the table recomputed from the two Liberty
files, the notes' class figures against release 1.1's and release 1.0's models, a top that closed hold at
``apb_prdata`` against release 1.1's models (every early arc into ``apb_prdata`` rose at SS and FF, and fell by at
most 0.08 ps at TT, as the notes say), a chain-port arc raised by 0.02 ps (fails, no table), the committed table
missing, empty or stale (each fails), the generator without a driver or without APB pins, or with an APB arc
missing (each fails), and the ``rebuilt`` entries of both sign-off configurations. Not tried by the review: the
sign-off command, a full build in a shallow clone, and the timing of a top or of the derate.

Release 1.3 denser derivative
-----------------------------

Before the first placement of the derivative, its plan (Foshan-ADP denser derivative) and the requirements were
read by a reviewer with no part in the plan, against the built floorplan and power grid, release 1.2.1's routed
layout and its sign-off reports. Only read-only scripts were run on the DEF and LEF files.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - D1
     - The density budget counted only the cells inside the units, 7,546 um^2. Release 1.2.1's routed layout holds
       8,277 um^2 of placed cells: hold, repair, clock and port buffers add 731 um^2 at the top level (262 um^2
       of them 3,185 hold buffers), and release 1.0 grew 9.4% from the scan netlist to routing, not 1%. The rows are then 58%
       used, the south band 68%.
     - medium
     - The budget gives the bands' shares with the added cells spread as in release 1.2.1, and the growth is
       stated as measured. The density target stays at 0.62, and the south band is judged at global route.
     - Run 32: no overflow at global route, 21.4% of the routing resource used.
   * - D2
     - G2's read-data pins (62 of them below y = 19 um) face the back of the delay line across a 4.32 um gap with
       no rows, so those nets must leave M4 in the gap and cross the delay line on M5 or M6. Between G1 and the
       delay line the rows narrow to 17.8 um and take G1's read data and the delay line's 152 pins.
     - medium
     - Listed under Risks. Moving the delay line only changes which pins face it, since any 16.8 um of G2's
       edge carries about 58 pins. The window is judged at global route.
     - Run 32: no overflow in the window (72.8 to 87.5, 1.1 to 19.0) um; the tightest spot of the die lies over G1.
   * - D3
     - The rows' current density was said to rise by a third, the ratio of the die areas. The cells stand in rows,
       which shrink from 23,438 to 14,316 um^2, so it rises 1.64 times. The drop quoted for release 1.0 was run
       31's, which is release 1.2.1's layout.
     - medium
     - The plan gives the 1.64 and both runs' figures, and marks the drop in the rows as an estimate.
     - The derivative's sign-off drop check.
   * - D4
     - The statement of work shares the drop limit between the levels. The integration notes leave the top
       1.44% of VDD and 1.66% of VSS; a derivative that drops 2% leaves the top at most 1.0%.
     - medium
     - The integration notes give the derivative's measured drop and the share it leaves the top, beside release
       1.2.1's.
     - The derivative's sign-off drop check; integration notes, Denser derivative.
   * - D5
     - The index memory stood 17.25 um from S0, which left 12.9 um of rows between their halos, under the 14 um
       that every other channel keeps.
     - low
     - The floorplan keeps a tapped channel's width between S0 and the index memory, which moves it 1.11 um east
       to x = 52.69 um. Release 1.0's floorplan is unchanged by the rule.
     - ``make dense-check-floorplan``; release 1.0's views rebuild byte for byte.
   * - D6
     - The integration notes describe only release 1.0's outline. The derivative moves the chain pins 15.50 um
       (M4) and 15.49 um (M6) lower, sets the north pins at 0.384 um, and changes the row's length, the M9 pins
       and the gap at each seam. A row cannot mix both macros, since their chain pins do not meet.
     - medium
     - The integration notes gain a section on the derivative, with figures from its LEF and DEF.
     - ``make dense-check-pins dense-check-obstruction dense-check-flat``.
   * - D7
     - The plan gave the chain ports' minimum input delay as 0 ps. The constraints set -5 ps, and sign-off checks
       0 ps.
     - low
     - Corrected.
     - ``make dense-check-paths dense-check-flat``.
   * - D8
     - The plan put the farthest register 205 um of wire from the clock pin, which is the die's height. South
       registers stand at least 248 um away.
     - low
     - Corrected. The expected insertion stays well under 350 ps.
     - ``make dense-check-clock``.
   * - D9
     - The plan said the scan stripes are 19.4 um wide and the capture masks release 1.2's. The stitcher splits
       the registers into seven equal counts by x, and the masks are made again from the derivative's netlist.
     - low
     - Corrected.
     - ``make dense-check-scan dense-check-capture``.

Worked through with no finding: the outline's derivation (within 0.5% of the next width step), every macro's
place and orientation against the plan, the rows by band, the 170 chain pins on their tracks and twins, the
nets that cross the middle band in release 1.2.1 against its tracks (about 28% of the horizontal ones), the north
pins on M5 tracks clear of S0's halo, the 720 reserved M7 tracks on one grid along eight copies and every M7 strap
on the block's own tracks, the M8 and M9 meshes 1.27 um inside the side edges (3.84 um apart at a seam), room for
each memory's clock buffer, the chain budgets against the period, the repair cap and the configuration's modes.

Release 1.4 faster speed grade
------------------------------

Before the first synthesis of the speed grade, its plan (Foshan-ADP faster speed grade) and the requirements were
read by a reviewer with no part in the plan. The reviewer timed release 1.2.1's routed netlist at SS with the
clock at 941 and 833 ps. FF hold, the capture mode and power were not timed or analysed in the review. The
"Covered by" column names the run or check that answers each case once it has run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - S1
     - The budget gave each datapath class 730 to 740 ps of logic. It counted the reconvergence credit but not the
       tree's 5% derate: on the FFT's worst path the launch clock arrives 40 ps after the capture clock and the
       credit returns 23.5 ps. From the flops' outputs to the required times the worst paths have 699 (FFT), 710
       (predictor), 681 (selector) and 691 ps (sorter), so a class that met the plan's budget would still fail by
       20 to 49 ps.
     - high
     - The budget is taken from the measured required times, class by class.
     - Placement of the first synthesis (run 35) and ``make fast-check-paths``.
   * - S2
     - The integration notes leave the top 1.44% (VDD) and 1.66% (VSS) of the 3% drop at release 1.2.1's current.
       At 1.18 times the current a top's grid unchanged drops about 1.70% and 1.96%, and with the block's expected
       1.9% and 1.6% the total passes 3%. The plan said the top swaps only its views and the clock.
     - high
     - The plan and the integration notes say that a top taking the speed grade reworks its grid to the share the
       speed grade leaves, and give that share and the current.
     - The speed grade's sign-off drop and the integration notes (Faster speed grade).
   * - S3
     - The floorplan check accepts a starting utilization of 50.0 to 53.5% (the 53% from which release 1.0's outline
       was drawn). A netlist 15% larger starts near 55.4% in the fixed outline, so the check would fail.
     - medium
     - The outline is fixed for the speed grade, so its start is what its netlist gives. ``flow/variant_fast.tcl``
       would state that figure with its reason. The first synthesis was smaller than release 1.2.1's and started
       at 51.9%, inside the window, so the target stays 53%.
     - ``make fast-check-floorplan`` (run 35: 51.9%).
   * - S4
     - The plan named only stage 3 for the FFT class. At 833 ps all four multipliers fail on release 1.2.1's
       layout: stage 0 by up to 90 ps at 70 endpoints, stages 1 and 2 by up to 80 ps at 70 and 66, stage 3 by 94
       ps at 44. Folding stage 3's constant table leaves the class at -90 ps.
     - medium
     - The budget is per multiplier, and an RTL patch, if one is needed, is planned for the general multiplier and
       stage 0's.
     - Run 35 and ``make fast-check-paths``.
   * - S5
     - The plan expected 78 mW. Scaling the memories (about 20 mW) and the cells and tree (about 45 mW) by 1.13
       and adding about 0.5 mW for each 1% of added cell area gives 80 to 82 mW, over the budget of 80 mW.
     - medium
     - The estimate is corrected and power is named a risk. Added area is kept low, and a figure over 80 mW is
       listed with its cause.
     - The speed grade's sign-off power.
   * - S6
     - The Vt plan barred SLVT in synthesis but called the first fallback "SLVT in synthesis (see the Vt plan)".
       It put a Vt swap at 20 to 30 ps while the worst paths are already LVT, where SLVT is about 20% faster per
       cell, and it gave an SLVT cell ten times an LVT one's leakage where run 34 gives about six.
     - low
     - Corrected.
     - ``make fast-check-slvt`` and the speed grade's sign-off power.
   * - S7
     - The plan charged the insertion delay to the chain outputs. Their budgets count from the mean clock arrival,
       so the insertion cancels. On release 1.2.1's layout est_out_data[3] takes 72 ps of clock-to-output and 347
       ps of cells, among them two hold buffers (67 ps) and a slew-repair buffer (107 ps) behind an SLVT inverter
       with a fanout of five.
     - low
     - Corrected. The chain outputs are budgeted from the register to the pin, 475 ps less the register's offset
       from the mean arrival, and their buffers are read at placement.
     - ``make fast-check-paths fast-check-flat fast-check-clock``.
   * - S8
     - The grid read's 253 ps rests on the memories' typical view and was not marked as an estimate.
     - low
     - Marked.
     - None beyond the derated view; the memories have no slow-corner view.

Worked through with no finding: the sorter's structure (the compare is registered and the shift follows a
cycle later, and a 35-bit compare tree fits in 691 ps), the chain inputs (+221 ps of setup and +72 ps of hold at
SS), the port registers (scan flops take no resize or Vt swap, and the budgets count from the mean arrival, so a
larger tree does not erode hold at the ports), the memories' power scaled by 941/833, the drop arithmetic, the
leakage bound, the 221 us for 32 users and the outline's area.
