Foshan-ADP integration notes
============================

Eight copies of the ``adp`` macro stand abutted in one row of the SoC, one copy for each 100 MHz carrier. Two chains
run west to east through the row. The head of the row, at its west end, sends every carrier's channel estimates on
the estimate chain and offers empty beats on the prediction chain. Each copy takes its own carrier's estimates and
fills the empty beats of its own slots with predictions, which leave the row at its east end. The ports and
registers of one copy are given in Foshan-ADP interface.

Figures of the layout are those of run 015 (record "Run 15: fixed outline, hand-off views and the whole sign-off
from a clean checkout"). The closure run 16 and the release run 17 rebuilt the same layout and the same views from
clean checkouts and gave the same figures, so they hold for release 1.0. Release 1.0's views are kept in
``views/release-1.0``.

Release 1.1 adds the history flush (Foshan-ADP history flush) as an ECO on release 1.0's routed layout (run 019).
Outline, pins, macros, power grid, cell places and clock trees are those of release 1.0, and its LEF abstract is
the same file, byte for byte, so the row's floorplan and abutment stand. Its Liberty models change only off the
chain ports, where no arc moved by more than 0.01 ps. The scan chains change as given in Scan test. Where this
page gives figures of run 015, run 019 measured the same or says otherwise.

Release 1.2 keeps release 1.1's layout and its functional models, byte for byte, and adds the capture mode, the
shift mode with ``scan_en`` timed, Liberty models of both test modes and the list of captured bits that the
memories make unknown (Scan test, runs 21 and 25).

Release 1.2.1 keeps release 1.2's layout, LEF abstract, SDC files and test modes' models, and rewrites the
functional models so that they agree with flat timing of the routed netlist. Only their APB arcs and the minimum
period of ``clk`` change (Timing models). The views committed in ``views/`` are release 1.2.1's, and release 1.1's
functional models are kept in ``views/release-1.1``.

Row traffic
-----------

The row must keep these rules.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - Each copy has its own carrier ID (CARRIER, 0 to 7), which the estimates of that carrier carry in
       side[17:15].
     - A copy takes only the estimates whose carrier field equals its carrier ID.
   * - One carrier's estimate beats come at most one in eight cycles.
     - The tap refills a grid behind the drain, which sends one result beat in eight cycles.
   * - A user's 1,024 estimate beats span at most 8,192 cycles from first to last.
     - A user that spreads further completes late, so its engine run and then its drain start late, and the tap
       would catch up with that drain and drop a later user as an overrun.
   * - One carrier's users start at least 8,300 cycles apart.
     - The engine takes 8,248 cycles for a user (sign-off bench of run 015).
   * - Each copy owns two of the sixteen slots (two bits set in SLOTMAP), and no two copies own the same slot.
     - Two slots drain a user's 1,024 result beats in 8,192 cycles, within one user period.
   * - The head drives the slot number (side[3:0], 0 to 15) and sets slot-valid (side[4]) on every empty beat it
       offers, so that every slot comes once in 16 cycles.
     - A copy fills an empty beat only when slot-valid is set and the slot is one of its own.
   * - The head sends only empty beats (``pred_in_valid`` low) into the first copy.
     - A valid beat is passed on and never filled, so its slot is lost to the row.

The rate and span rules leave little freedom. A user's 1,023 gaps of at least eight cycles already span 8,184
cycles, so there are only eight cycles of slack in a user, and in practice the head sends the carriers in a fixed
rotation, one beat of each carrier in every eight cycles. The estimate chain then carries 8,192 beats in every
8,300 cycles. With all sixteen slots owned, the prediction chain leaves the row with up to one result beat a cycle,
and the receiver at the east end must take every beat. The estimates leave the east end unchanged, and the row
needs nothing from them.

A simple slot plan gives copy k the slots k and k + 8 (SLOTMAP = 2^k + 2^(k+8)), so that each copy sees one of its
slots every eight cycles.

Chain latency and gain
~~~~~~~~~~~~~~~~~~~~~~

Every beat spends exactly three cycles in each copy, on both chains, so it crosses the row of eight copies in 24
cycles. A copy reads the slot number from the beat itself, so the head need not allow for this latency. Other
carriers' estimates and the predictions filled further west pass through a copy unchanged.

The forward transforms divide by 2,048 and so do the inverse ones, so a prediction comes back at 2^-11 of the
channel's level. A single path of amplitude 0.5 returns at about 8 LSB, and one LSB of a prediction stands for
2,048 LSB of the estimates. The receiver must scale predictions up by 2^11 before comparing them with estimates,
and it sees them with a resolution of 1/16 of full scale. Weak paths come back as a few LSB or as zero, so the
estimates should reach the row at as high a level as their format allows.

Configuration
-------------

Each copy is configured over its own APB slave (Foshan-ADP interface, APB). Written values reach the core by a
handshake of about four ``apb_pclk`` and four ``clk`` cycles. No register shows when the core has taken
CARRIER, SLOTMAP, STEP or K, so the top waits a fixed time. From release 1.1, CONTROL.FLUSH reads 1 until the core
has taken a flush, so software polls it. A bring-up runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Step
     - Action
     - Note
   * - 1
     - Start ``clk`` and ``apb_pclk`` with ``rst_n`` and ``apb_presetn`` low on every copy, and ``scan_en`` and
       ``scan_mode`` low.
     - The synchronizers need running clocks to release.
   * - 2
     - Release ``apb_presetn`` and ``rst_n`` of all eight copies.
     - A copy still in core reset cuts both chains for every copy east of it.
   * - 3
     - From the third ``apb_pclk`` edge on, read INFO (0x14) for K_MAX.
     - Accesses wait with ``apb_pready`` low before then.
   * - 4
     - Write CARRIER (0x00), then STEP (0x08) and KBINS (0x0C) if the reset values (2 and K_MAX) don't suit.
     - A K outside 1 to K_MAX is refused with ``apb_pslverr``.
   * - 5
     - Write SLOTMAP (0x04) with the copy's two slots.
     - SLOTMAP 0 after reset keeps the drain waiting.
   * - 6
     - Wait at least 100 ``apb_pclk`` cycles, then let the head send the first users.
     - A write that meets a transfer in flight goes with the next one, and the wait covers that with a wide
       margin.

CARRIER is taken only between users, and a new carrier ID marks every stored bin stale, so it is written once at
bring-up. STEP and K are taken when the engine starts a user. STATUS (0x10) counts users dropped by overrun (bits
15:0) and as broken (bits 31:16). Both stay at zero in steady traffic. An overrun points to the rates or the slot
plan, and a broken user to the order of the estimate beats. After a core reset alone the copy fetches its
registers itself. After an APB reset the top writes steps 4 and 5 again.

Abutment
--------

Every copy is placed in orientation R0, the eight side by side with no gap, so that the east chain pins of one
copy meet the west chain pins of the next and no wire is needed between copies. Any other orientation moves the
chain pins off their partners, and a copy mirrored about the y axis also puts its M7 tracks half a pitch off the
grid. The outline is 158.976 x 238.410 um, so copy k (0 at the west end) has its origin at (x0 + 158.976 k, y0),
and the row is 1,271.808 um long.

Pins
~~~~

The offsets below are from the copy's origin, in the LEF of run 015. Every signal pin is a single rectangle at the
edge, 0.48 um long into the outline.

.. list-table::
   :header-rows: 1
   :widths: 34 8 7 33 18

   * - Pins, in order of increasing offset
     - Edge
     - Layer
     - Centres (um)
     - Pitch, width (um)
   * - ``est_in_data[0]`` to ``[63]``, ``est_in_side[0]`` to ``[19]``, ``est_in_valid``
     - west
     - M4
     - y = 102.876 to 135.132
     - 0.384, 0.024
   * - ``est_out_*``, as ``est_in_*``
     - east
     - M4
     - y = 102.876 to 135.132
     - 0.384, 0.024
   * - ``pred_in_data[0]`` to ``[63]``, ``pred_in_side[0]`` to ``[19]``, ``pred_in_valid``
     - west
     - M6
     - y = 102.864 to 135.120
     - 0.384, 0.032
   * - ``pred_out_*``, as ``pred_in_*``
     - east
     - M6
     - y = 102.864 to 135.120
     - 0.384, 0.032
   * - ``apb_pslverr``, ``apb_pready``, ``apb_prdata[31]`` to ``[0]``
     - north
     - M5
     - x = 41.580 to 57.420
     - 0.48, 0.024
   * - ``apb_pwdata[31]`` to ``[0]``
     - north
     - M5
     - x = 57.900 to 72.780
     - 0.48, 0.024
   * - ``apb_paddr[7]`` to ``[0]``, ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_presetn``
     - north
     - M5
     - x = 73.260 to 78.540
     - 0.48, 0.024
   * - ``apb_pclk``, ``clk``, ``rst_n``
     - north
     - M5
     - x = 79.020, 79.500, 79.980
     - 0.48, 0.024
   * - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - north
     - M5
     - x = 80.460 to 88.620
     - 0.48, 0.024
   * - ``VSS``, ``VDD``
     - inside
     - M9
     - see Power
     -

Each chain is one run of 85 pins. Estimate pin n (data bits 0 to 63, then side bits 0 to 19 as n = 64 to 83,
then valid as n = 84) is centred at y = 102.876 + 0.384 n, and prediction pin n at y = 102.864 + 0.384 n, so the
chain band spans y = 102.848 to 135.144 um. Every west pin has its east partner at exactly the same layer, shape
and y (170 pairs, checked on the LEF of run 015), and ``clk`` sits at the centre of the north edge. The chain pins
lie on the block's M4 and M6 tracks (0.048 um pitch from 0.012 um, and 0.064 um pitch from 0.016 um). With y0 a
multiple of 0.192 um they also lie on the chip's tracks, if the chip keeps the kit's track offsets, where the head
and the receiver connect to the row's end pins.

The block's DRC checked one copy alone, on 77 of its 384 windows as the sign-off draws them (run 015). The seams
between abutted copies are first checked by the top's DRC of the row.

Layers and the reserved M7 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF draws obstruction over the whole outline on every layer from M1 to M9, pins excepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use over the row
   * - M1 to M6
     - The block's own signals, power rails and straps
   * - M7 (vertical)
     - Two tracks in three for the block's signals and its 0.032 um straps, and one in three reserved for the
       top's buses that pass over the row from north to south
   * - M8, M9
     - The block's power mesh, with the supply pins on M9

The block's M7 tracks lie at x = 0.016 + 0.064 n um, with the kit's pitch of 0.064 um. The reserved ones are every
third track counted from the west edge, the first at x = 0.016 um, so they lie at x = 0.016 + 0.192 m um (m = 0 to
827, 828 in each copy and 6,624 over the row). The width is 828 periods of 0.192 um (92 x 1.728 um, where 1.728 um
is 32 sites of 54 nm and 27 M7 tracks), so the pattern runs on unbroken from one copy to the next. The top places
copy 0 so that x0 + 0.016 um falls on one of its own bus tracks, and then the reserved tracks of all eight copies
lie on one grid. If the chip's M7 tracks start at 0.016 um from its origin, as the block's do, and its buses take
every third track from there, x0 must be a multiple of 0.192 um. A multiple of 1.728 um also keeps the block's
sites and north pins on the chip's grids.

The layout of run 015 holds no M7 within 0.048 um of a reserved track's centre line, which is half the least M7
width (0.032 um) plus the least spacing (0.032 um). Its 22,512 M7 shapes were checked against every reserved
track. A bus of the top must therefore be a least-width M7 wire on the centre line, running over the full height.
The LEF draws the reserved tracks as obstruction like the rest of M7, so the top's router must never route M7 over
the row by itself. The top draws its buses as fixed pre-routed wires on the reserved centre lines and keeps them
out of the router's search, and its DRC of those wires against the block must read the merged GDS rather than
the abstract.

Power
-----

The supply pins are 30 vertical M9 stripes in each copy, 1.6 um wide and running from y = 1.071 to 237.339 um.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Net
     - Stripe j (j = 0 to 14), x range (um)
     - Pitch
   * - ``VSS``
     - 2.28 + 10.8 j to 3.88 + 10.8 j
     - 10.8 um, 15 stripes
   * - ``VDD``
     - 5.48 + 10.8 j to 7.08 + 10.8 j
     - 10.8 um, 15 stripes

The stripes are the block's M9 mesh (1.6 um straps, 1.6 um apart, 10.8 um pitch per net, the first centred 2.0 um
from the core's corner at 1.08 um). Below them an M8 mesh of the same size and narrow M7 straps every 1.344 um
carry the supply down to M5, M6 and the rails. The layout has no other M9.

The width is not a whole number of 10.8 um, so the stripes do not continue one pitch across the row. At each seam
the last VDD stripe of copy k (156.68 to 158.28 um) and the first VSS stripe of copy k + 1 (2.28 um into it) stand
2.976 um apart, against 1.6 and 6.0 um inside a copy. The top's grid must follow each copy's own stripes. Because
M9 is obstructed over the outline apart from the pins, and the pins stop 1.071 um short of the north and south
edges, the top's router finds no way in. The top draws its straps over every stripe, at the same x and width and
on the same net, as fixed special wires, and checks the joins on the merged GDS.

IR drop
~~~~~~~

The specification's limit of 3% static IR drop per rail applies to the whole path from the chip's supply to the
block's cells. That drop is the top's drop down to the block's M9 supply pins plus the block's own drop from the
pins to its cells, and the block's sign-off measures only the second, with every one of the 30 stripes held at an
ideal supply. The top must therefore feed every stripe of every copy and keep its own drop to them within what the
block leaves.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block, pins to cells (run 015)
     - Left for the top (3% of 0.70 V is 21.0 mV)
     - Worst point in the block
   * - VDD
     - 1.56% (10.9 mV)
     - 1.44% (10.1 mV)
     - delay-line register file (84.688, 9.648) um
   * - VSS
     - 1.34% (9.38 mV)
     - 1.66% (11.6 mV)
     - delay-line register file (84.688, 8.88) um

One copy draws 66.0 mW at TT on the sign-off workload of run 015, so the row draws about 528 mW. Both figures are
estimates, because the memories' power is only what their typical views state.

Clocks and resets
-----------------

Both clocks enter each copy at its north edge on M5, and each copy builds its own trees below the pins. The
figures of the table are those of the routed layout of run 015 at SS, from ``make check-clock``, where a latency is
midway between a pin's early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Figure (run 015, SS)
     - ``clk``
     - ``apb_pclk``
     - Note
   * - Period, functional mode
     - 941 ps
     - 5 ns
     - The block is signed off at these and not faster. The longest ``clk`` period at which it may be used
       is in the interface's port table (Foshan-ADP interface, Ports). In shift mode both run at 10 ns.
   * - Pin capacitance (SS model)
     - 14.1 fF
     - 6.1 fF
     -
   * - Registers
     - 8,393
     - 99
     -
   * - Latency at the registers
     - 240.4 to 261.6 ps
     - 108.5 to 110.6 ps
     -
   * - Late insertion delay
     - 280.2 ps
     - 121.2 ps
     - Limit 350 ps
   * - Skew over the registers
     - 21.2 ps
     - 2.2 ps
     - Limit 80 ps
   * - Latency at the 9 memory clock pins
     - 258.9 to 277.7 ps
     -
     - Late 296.3 ps. Skew with the registers 37.3 ps.
   * - Latency at the 170 chain-port registers
     - 245.4 to 256.9 ps
     -
     - Spread 11.4 ps, limit 30 ps

The Liberty models also carry the insertion delay, as min and max clock-tree path arcs of ``clk`` and
``apb_pclk``, for the top's clock tree to balance against.

Between neighbouring copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain paths between copies run from an east port register of one copy to a west port register of the next.
The block repairs hold on its chain inputs against a minimum input delay of -5 ps from the mean clock arrival at
its registers. That figure is the neighbour's fastest clock-to-output (SDFHx1, LVT, 26.8
ps at FF with the least slew and load) times the early derate of 0.95, less 30 ps by which the neighbour's port
registers may be clocked ahead of its mean (26.8 x 0.95 - 30 = -4.5 ps). It holds when the ``clk`` pins of
neighbouring copies switch together. The block's constraint leaves nothing for skew that the top adds between
them, and any delay of the east copy's ``clk`` behind the west copy's comes straight off the chain's hold margin.

The top must therefore deliver ``clk`` to the eight pins as one balanced group, and time the 170 chain paths of
each seam with the Liberty models and its real clock arrivals, hold at FF and setup at SS. In run 015 two abutted
copies with both ``clk`` pins fed from one point were timed flat and with the models (``make check-flat``):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Chain paths (run 015)
     - Worst slack, flat
     - Worst slack, models
     - Widest gap
   * - Setup at SS
     - 269.45 ps
     - 268.79 ps
     - 3.3 ps
   * - Hold at TT
     - 156.09 ps
     - 156.08 ps
     - 0.6 ps
   * - Hold at FF
     - 109.09 ps
     - 109.03 ps
     - 0.5 ps

Skew that the top adds must stay well inside these slacks less its own margins, and only the top's timing of the
row can show that.

Resets and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~

Each copy has a core reset (``rst_n``) and an APB reset (``apb_presetn``). Each pin is sampled by its own two-flop
synchronizer, so the reset both asserts and releases at a rising edge of its clock, and the top may drive the pins
from any domain as long as they are free of glitches and each low pulse spans at least two rising edges of its
clock. Releases 1.0 to 1.4 assert each reset at once from the pin,
which can tear a chain beat at the first edge (Foshan-ADP interface, Resets, gives the rule of release 1.5). In
functional use the block bounds each reset's paths from its pin by one period of that clock
(941 ps and 5 ns) and cuts hold on them, so the top owes them no timing. With ``scan_mode`` high the resets come
straight from the pins, past the synchronizers, and in capture they are test inputs of their own clocks with the
budgets of every other pin (Scan test).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Synchronizer
     - Clock
     - Carries
   * - ``u_rst_core``
     - ``clk``
     - Assertion and release of ``rst_n``
   * - ``u_rst_apb``
     - ``apb_pclk``
     - Assertion and release of ``apb_presetn``
   * - ``u_cfg.u_core_side.u_sync_apb_reset``
     - ``clk``
     - The APB reset out of ``u_rst_apb``, which resets the core's side of the status return
   * - ``u_cfg.u_core_side.u_sync_request``
     - ``clk``
     - Request of a configuration transfer, which qualifies the held word of CARRIER, SLOTMAP, STEP and K (28
       bits), with FLUSH as bit 28 from release 1.1
   * - ``u_cfg.u_apb_side.u_sync_acknowledge``
     - ``apb_pclk``
     - Its acknowledge
   * - ``u_cfg.u_apb_side.u_sync_reload``
     - ``apb_pclk``
     - The core's reload request after a core reset
   * - ``u_cfg.u_apb_side.u_sync_status_request``
     - ``apb_pclk``
     - Request of the status return, which qualifies the 32-bit held word of the two drop counts
   * - ``u_cfg.u_core_side.u_sync_status_acknowledge``
     - ``clk``
     - Its acknowledge

The held words cross without synchronizers and are bounded to one ``clk`` period (941 ps) in both directions,
with hold cut, so each word settles before its qualifier arrives. The configuration word is held until the
acknowledge, and where a reset cuts the handshake short, for one ``apb_pclk`` cycle after the request drops; the
longest ``clk`` period that the interface allows keeps the core's take of the word within that cycle. It also
has the core's side of the status return drop its request in an APB reset before the APB side leaves it. The
Liberty models hold no arc between the two clocks, and the top declares ``clk`` and ``apb_pclk`` asynchronous to
each other.

Either reset can be asserted alone while the other domain runs on. Note that a copy in core reset cuts both chains,
which affects the whole row east of it.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Event
     - What the row sees
     - What the top does
   * - ``rst_n`` low
     - The copy's chain outputs are low from the third rising ``clk`` edge after the fall, and beats that enter
       from the first edge on are lost. Beats that entered before the fall leave intact.
       Copies further east see no estimates and no offered slots, and predictions filled further west are lost.
       Users of later copies that lose beats are dropped as broken when their next beat arrives.
     - Nothing
   * - ``rst_n`` high
     - Chain inputs are sampled again from the third rising ``clk`` edge. The copy fetches every register from its
       APB side and takes no user until that transfer has landed (at most 20 ``apb_pclk`` cycles plus 10 ``clk``
       cycles, counted from the later release when an APB reset overlaps). Its carrier's next user that starts
       after that is taken.
     - Nothing, because the copy reloads its registers itself
   * - ``apb_presetn`` low
     - From the second rising ``apb_pclk`` edge after the fall, accesses wait with ``apb_pready`` low, and from
       the third the registers are at their reset values. The core runs on.
     - Nothing, since accesses wait by themselves
   * - ``apb_presetn`` high
     - Accesses complete from the third rising ``apb_pclk`` edge. The reset values reach the core, so SLOTMAP 0
       stops the drain at once and CARRIER 0 is taken at the next user.
     - Writes CARRIER, SLOTMAP, STEP and KBINS again

Hand-off views
--------------

``make views`` builds the views for the top from the routed database into ``build/views``, and ``make gds views``
makes them from a clean checkout. The LEF abstract, the Liberty models and the SDC files are committed in
``views/`` (``make handoff`` copies them there), and the sign-off compares them with each fresh build. The GDS, the
netlist and the SPEF stay in the build.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The layout with the kit's standard cells merged in. The kit has no layout of its SRAM macros, so their cells
       stand empty and the top merges its own memory layouts into them.
   * - LEF (``adp.lef``)
     - The abstract with outline, pins and obstruction on M1 to M9 over the whole outline, the reserved M7 tracks
       included
   * - Liberty (``adp_ss.lib``, ``adp_tt.lib``, ``adp_ff.lib``)
     - Timing models at SS (0.63 V, 100 °C), TT (0.70 V, 25 °C) and FF (0.77 V, 0 °C), functional mode
   * - Liberty, test modes (``adp_shift_ss.lib`` and ``adp_capture_ss.lib``, and likewise at TT and FF)
     - Timing models of the shift and capture modes at each corner, from release 1.2
   * - Netlist (``adp.v``)
     - The routed netlist with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed layout at each corner
   * - SDC (``adp_func.sdc``, ``adp_shift.sdc``, ``adp_capture.sdc``)
     - The constraints of the functional, shift and capture modes (capture from release 1.2)
   * - Capture masks (``adp_capture_masks.txt``)
     - The scan flip-flops whose captured value the memories' read data can reach, for the top's patterns (Scan
       test), from release 1.2
   * - Moved arcs (``adp_moved_arcs.txt``)
     - Every arc of the functional models that moved from release 1.1's, at each corner (Timing models), from
       release 1.2.1

Each Liberty model is written in a session of its own, with that corner's libraries alone, the layout's parasitics
at that corner and its mode's constraints without ``set_driving_cell``, so that the clock port's driver is not
counted into every arc. The three models of a corner read the same SPEF. Every model of the current layout times two
inputs of a gate that share a net one by one, as sign-off does (Timing models). The models' area attribute (19,708
um^2) is not the outline, which the top takes from the LEF (37,902 um^2).

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Arcs in the Liberty models
   * - Chain inputs
     - Setup and hold to ``clk``
   * - Chain outputs
     - From ``clk``
   * - APB inputs
     - Setup and hold to ``apb_pclk``
   * - ``apb_prdata``
     - From ``apb_pclk``, and combinational from ``apb_paddr``
   * - ``apb_pslverr``
     - Combinational from ``apb_paddr``, ``apb_pwdata``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite``
   * - ``apb_pready``
     - From ``apb_pclk``
   * - ``rst_n``, ``apb_presetn``
     - Setup only, from the bound of one period
   * - ``clk``, ``apb_pclk``
     - Minimum period, pulse width, and min and max clock-tree path
   * - ``scan_out``
     - From ``clk`` (0 to 6) and ``apb_pclk`` (7), although the functional mode cuts them. The top cuts them too.
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - None, since the functional mode holds them at 0

The APB read and error responses pass through the copy combinationally. The block's constraints assume that the
APB inputs arrive 2.2 ns after the ``apb_pclk`` edge and that the outputs are needed 2.2 ns before the next one,
and the top times its APB paths through the copy with the models.

From release 1.2 the shift and capture models give the same pins the arcs of their own mode, at 10 ns on both
clocks. They differ from the functional models in these pins.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pins
     - Shift models
     - Capture models
   * - ``scan_in``
     - Setup and hold to the chain's clock
     - Setup and hold to the chain's clock
   * - ``scan_out``
     - From the chain's clock
     - From the chain's clock
   * - ``scan_en``
     - Setup and hold to both clocks
     - None, since capture holds it at 0
   * - ``scan_mode``
     - None, since both modes hold it at 1
     - None
   * - ``rst_n``, ``apb_presetn``
     - Setup only, from the bound of 3 ns plus one period
     - Setup and hold to their own clocks

The top times each mode of the row with that mode's models and its own constraints of the mode (Scan test).

The SDC files are the block's own constraints. Their port delays refer to an internal register's clock pin near
the mean clock arrival, so they serve to time the block with its netlist and SPEF. The top times the row with the
models under its own constraints.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Functional mode
     - Shift mode (release 1.0 and 1.1)
   * - Clocks
     - ``clk`` 941 ps, ``apb_pclk`` 5 ns
     - Both 10 ns
   * - Uncertainty
     - 28 ps setup, 8 ps hold
     - As functional
   * - Test pins
     - ``scan_en``, ``scan_mode`` and ``scan_in`` at 0
     - ``scan_en`` and ``scan_mode`` at 1
   * - Chain ports on ``clk``
     - Inputs 330 ps max and -5 ps min, outputs 330 ps max and 0 min, from the mean clock arrival. Outputs load
       4 fF.
     - 3 ns max and 0 min on both sides. Outputs load 10 fF.
   * - APB ports on ``apb_pclk``
     - 2.2 ns max and 0 min on both sides
     - 3 ns max and 0 min on both sides
   * - Scan ports
     - ``scan_out`` cut
     - ``scan_in[0:6]``, ``scan_out[0:6]``, ``scan_en``, ``scan_mode`` on ``clk``, and ``scan_in[7]``,
       ``scan_out[7]`` on ``apb_pclk``, 3 ns max and 0 min
   * - Resets
     - Bound of one period from the pin, hold cut
     - Bound of 3 ns plus one period, hold cut
   * - Crossings
     - 941 ps both ways, hold cut
     - As functional
   * - Drivers and loads
     - BUFx4 on every input, 10 fF on every other output
     - As functional
   * - On-chip variation
     - 5% on every cell and net, early and late
     - As functional
   * - Memories
     - Cell delays 0.90 early and 1.10 late
     - As functional

The flat timing of two abutted copies in run 015 applied 5% OCV to cells, nets and the models alike and agreed
within 3.3 ps, so the top derates the models as it derates its own cells.

The models and SPEF rest on the router's extraction, which books 9.5% more capacitance than sign-off's, mostly on M2
to M5 (run 22). Run 30 rebuilt every model of release 1.2.1 (functional, shift and capture, at SS, TT and FF) on
sign-off's parasitics and compared them with the committed ones (``make eco-extraction-study``). Against those, the
committed models' early delays of the chain and APB pins are up to 3.7% longer and their late delays up to 0.8%
shorter, and their input checks are up to 3.6 ps (setup) and 4.6 ps (hold) lower. The figures are the same in all
three modes and within 0.1 point and 0.1 ps of what run 22 measured on release 1.1's functional models. So that the
top's timing of a copy does not rest on the more optimistic reading, the top sets the models' cell derate to 0.91
early and 1.06 late in place of its 0.95 and 1.05, and allows 4 ps more setup and 5 ps more hold uncertainty on
paths that end at a copy's input pins, in every mode. The scan inputs, which only the test modes time, have setup
checks up to 4.1 ps lower, so the top allows 5 ps more setup there. The pair's own margins (109 ps of hold and 157
ps of setup at the chain pins) cover these with room to spare, but the APB pins are the top's to close.

The kit's memories have a typical timing view only, which is read at every corner, and the block's constraints
derate their cell delays by 10% either way. No port path passes through a memory. A trace of the routed netlist of
run 015 finds every path from an input pin ending at a flip-flop, a clock gate or an output pin, and every path to
an output pin starting at a flip-flop or an input pin. The port arcs of the models therefore do not rest on the
memories' views. The block's own paths into and out of the memories, its power and its drop near them do, and
they remain estimates.

Changes in release 1.2.1
^^^^^^^^^^^^^^^^^^^^^^^^

The router's timer takes two inputs of a gate that share a net as switching together unless told otherwise, while
sta and sign-off time each input alone. The functional models of releases 1.0 to 1.2 were written with that
default. Behind an ``AO32x1`` of the APB write decode with two inputs on one net, they ask up to 14.8 ps more hold
of ``apb_pwdata[1]``, ``[2]``, ``[10]`` and ``[15]`` at SS than flat timing of the routed netlist gives, 10.1 ps at
TT and 7.5 ps at FF. Release 1.0's models read release 1.0's layout in the same way (14.81 ps at SS, run 30). From
release 1.2.1 every model of the current layout times each input alone, and the functional models agree with flat
timing on every chain and APB port (run 30).

==========  ===========================  ==========================
corner      setup, largest difference    hold, largest difference
==========  ===========================  ==========================
SS          0.89 ps                      0.52 ps
TT          0.69 ps                      0.35 ps
FF          0.55 ps                      0.26 ps
==========  ===========================  ==========================

The chain-port arcs are release 1.1's within 0.01 ps and no pin's capacitance changed, so the row's chain timing
stands as released. The APB arcs moved, and the minimum period of ``clk`` fell by 1.47 ps at SS and 0.38 ps at FF.
``views/adp_moved_arcs.txt`` lists each arc that moved: its value in release 1.1's model and in the new one at the
specification's driver (``BUFx4_ASAP7_75t_L`` into the pin) and load (10 fF), and its largest change over the table.
Each output arc stands in the models twice, the early delays in the group with ``sdf_cond`` set to ``1'b1`` and the
late ones in the other, and the table's ``delays`` column says which. ``apb_pready`` did not move. By class, the new
value less release 1.1's at the driver and load is:

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - For the top
   * - APB input setup
     - -6.40 to -0.38
     - -4.12 to -0.20
     - -3.06 to -0.13
     - More setup slack
   * - APB input hold
     - -14.78 to -0.06
     - -10.12 to -0.03
     - -7.52 to 0.00
     - More hold slack
   * - ``apb_pclk`` to ``apb_prdata``, early
     - 0.00 to +1.20
     - 0.00 to +1.54
     - 0.00 to +1.60
     - More hold slack at the receivers
   * - ``apb_pclk`` to ``apb_prdata``, late
     - -8.36 to -0.37
     - -5.51 to -0.23
     - -4.02 to -0.17
     - More setup slack
   * - Inputs to ``apb_prdata``, early
     - 0.00 to +0.68
     - -0.04 to +0.40
     - 0.00 to +0.30
     - More hold slack, but at TT up to 0.08 ps less over the table
   * - Inputs to ``apb_prdata``, late
     - -0.18 to 0.00
     - -0.12 to 0.00
     - -0.07
     - More setup slack, but at TT up to 0.01 ps less over the table
   * - Inputs to ``apb_pslverr``, early
     - +0.21 to +13.86
     - +0.15 to +9.67
     - +0.09 to +7.12
     - More hold slack
   * - Inputs to ``apb_pslverr``, late
     - -6.14 to -0.04
     - -3.93 to -0.01
     - -2.92 to 0.00
     - More setup slack
   * - ``apb_pclk`` minimum period
     - -0.41
     - -0.27
     - -0.20
     -
   * - Output transitions
     - -0.01 to +0.01
     - 0.00 to +0.01
     - 0.00 to +0.01
     - Up to 0.03 ps over the table

Release 1.1's models were thus the more pessimistic reading of nearly every APB arc: higher checks, longer late
delays and shorter early ones. A top that closed its APB paths through the row against release 1.1's models must
time them again with release 1.2.1's at every corner it signs off. At SS and FF no APB check loses slack. For
example, a register of the top that takes ``apb_prdata`` met hold at FF against release 1.1's early arc from
``apb_pclk``, and the new arc is up to 1.60 ps later, so that hold slack grows by as much. At TT the early arcs
from the APB inputs to ``apb_prdata`` moved by up to -0.04 ps at the driver and load (-0.08 ps over the table), so
a hold check at TT with under 0.1 ps to spare must be looked at again.

A top that closed against release 1.0's models must time every APB path again in any case, since release 1.1's
flush changed the APB decode. From release 1.0's models to release 1.2.1's, at the driver and load at SS, the APB
input setup checks grew by up to 222.5 ps, the late arcs into ``apb_pslverr`` by up to 204.1 ps and from
``apb_pclk`` to ``apb_prdata`` by up to 77.2 ps, and ``apb_pclk``'s minimum period by 9.4 ps. A few early arcs
into ``apb_pslverr`` and ``apb_prdata`` became up to 0.09 ps shorter over the table, and every hold check is lower
(run 30).

Changes in release 1.5
^^^^^^^^^^^^^^^^^^^^^^

The mends of release 1.5 change the current layout by an ECO of 72 cells. Its new clock sinks move the chain
registers' clock arrival, so the chain-port arcs move by up to 0.77 ps from release 1.1's, and the pins'
capacitance by up to 0.03 fF on the chain pins and 0.54 fF on ``apb_pwdata[1]``. The ECO rebuilt part of the APB
decode, so most APB arcs moved. ``views/adp_moved_arcs.txt`` lists them against release 1.1's models, as above,
with the arcs that only one release holds marked added or removed. By class, at the driver and load:

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - For the top
   * - APB input setup
     - -112.39 to +0.88
     - -75.76 to +0.57
     - -54.81 to +0.39
     - Time again
   * - APB input hold
     - -14.96 to +8.44
     - -10.25 to +5.59
     - -7.61 to +4.05
     - Time again: up to 8.44 ps more hold at ``apb_pwdata[4]``
   * - ``apb_pclk`` to ``apb_prdata``, early
     - -1.33 to +1.24
     - -0.78 to +1.56
     - -0.53 to +1.62
     - Time again
   * - Inputs to ``apb_prdata``, early
     - -22.26 to +3.67
     - -16.40 to +2.30
     - -12.16 to +1.64
     - Time again: less hold slack at the receivers
   * - Inputs to ``apb_pslverr``, early
     - -35.52 to +62.80
     - -21.36 to +38.74
     - -14.75 to +25.34
     - Time again: less hold slack at the receivers
   * - Late delays into ``apb_prdata`` and ``apb_pslverr``
     - -112.35 to +9.04
     - -75.32 to +4.09
     - -54.10 to +2.67
     - Time again
   * - ``rst_n`` and ``apb_presetn``
     - setup added
     - setup added
     - setup added
     - Each pin now meets a D pin, bounded as before by one period

The negative-unate arcs from ``apb_paddr[2]`` to ``apb_pslverr`` are gone. ``apb_pslverr`` is positive unate in that
bit, and the decode that the ECO rebuilt lets the model see it. A top that closed against the models of releases 1.1 to 1.2.1 must time
every APB path again with release 1.5's at each corner it signs off, and look at hold first. The chain timing of
the row stands, within the 4 ps of setup and 5 ps of hold margin that the top keeps at a copy's pins. Release
1.5's models agree with flat timing within 0.96 ps in every mode and at every corner, and the extraction study on
run 41's sign-off parasitics gives the same derate (0.91 and 1.06) and margins (4 ps and 5 ps) as before, the
largest gaps being 3.58 ps on setup and 4.68 ps on hold.

Scan test
---------

The layout flow stitches eight chains, each from ``scan_in[i]`` to ``scan_out[i]``, with no chain mixing clocks.
To shift, the top holds ``scan_mode`` and ``scan_en`` high and runs both clocks. With ``scan_en`` high every clock
gate is open, and with ``scan_mode`` high the resets come from the pins. In run 015 every chain shifted random bits
through at 10 ns on both clocks, with both resets held high (``make check-scan``).

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 22 22

   * - Chain
     - Clock
     - Registers, 1.0 (run 015)
     - Registers, 1.1 (run 019)
     - Inverts (1.1)
     - Lockup latches
   * - 0
     - ``clk``
     - 1,198
     - 1,198
     - no
     - 4
   * - 1
     - ``clk``
     - 1,199
     - 1,200
     - no (yes in 1.0)
     - 4
   * - 2
     - ``clk``
     - 1,199
     - 1,199
     - yes
     - 4
   * - 3
     - ``clk``
     - 1,198
     - 1,198
     - no
     - 4
   * - 4
     - ``clk``
     - 1,199
     - 1,199
     - yes
     - 3
   * - 5
     - ``clk``
     - 1,199
     - 1,199
     - yes
     - 3
   * - 6
     - ``clk``
     - 1,199
     - 1,199
     - yes
     - 1
   * - 7
     - ``apb_pclk``
     - 97
     - 99
     - yes
     - 1

Every scan register is an SDFH cell (8,468 SDFHx1, 14 SDFHx2 and 6 SDFHx3 in release 1.0, and three more SDFHx1 in
release 1.1), which in ASAP7 has only a QN output, and each register feeds its QN to the next one's SI. Each
register therefore inverts, and a chain of odd length returns its input inverted at ``scan_out``. The top's test
patterns must model this, register by register. The chain order is in the flow's chain list
(``build/flow/3_2_scan_chains.txt`` for release 1.0, ``build/eco/flow/5_3_netlist_scan_chains.txt`` for release
1.1) and in the stitched netlist.

Release 1.1 adds three registers, each stitched after a register of its unit on the same clock net, so no lockup
latch was added. ``u_cfg.u_core_side.cfg_flush`` follows ``u_cfg.u_core_side.cfg_carrier[0]`` on chain 1, which
then has an even length and no longer inverts. ``u_cfg.u_apb_side.flush_wanted`` follows
``u_cfg.u_apb_side.hold[0]`` and ``u_cfg.u_apb_side.hold[28]`` follows ``hold[20]`` on chain 7. The top's scan
patterns for release 1.1 must be made from this table and chain list, not from release 1.0's.

A chain is ordered by clock net, and where it passes from one clock net to the next (the free tree and the trees
of the clock gates of the engine, selector, predictor and reconstruction, or on chain 7 the free ``apb_pclk``
tree and the APB registers' gate) a lockup latch (DLLx1) stands between the two registers. The latch is clocked
by the launching register's clock and is open while that clock is low, so the next register sees the bit half a
cycle later. There are 24 such latches. The five first stages of the configuration synchronizers are on chains
but never at a chain's end. The four flip-flops of the two reset synchronizers are on no chain.

Test modes and their timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan pattern is loaded by shifting, captured in one cycle and unloaded by shifting again while the next pattern
goes in. The block is timed in three modes. Functional mode holds ``scan_en`` and ``scan_mode`` low. Shift and
capture hold ``scan_mode`` high, so that the resets come from the pins, and differ in ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Shift (``adp_shift.sdc``)
     - Capture (``adp_capture.sdc``)
   * - ``scan_mode``
     - High, held through the whole test
     - High, held through the whole test
   * - ``scan_en``
     - High while shifting, and timed as a pin on both clocks
     - Low
   * - Clocks
     - ``clk`` and ``apb_pclk`` at 10 ns, both pulsing
     - ``clk`` and ``apb_pclk`` at 10 ns, one of them pulsing in the capture cycle
   * - Scan muxes
     - SI, and D as well, since ``scan_en`` is timed
     - D
   * - Clock gates
     - Open while ``scan_en`` is high
     - Following their functional enables
   * - Resets
     - From the pins, bounded by 3 ns plus one period, hold cut
     - From the pins, timed as data inputs (setup and hold). The synchronizers' recovery and removal are not
       checked
   * - Crossings
     - 10 ns both ways, hold cut
     - Setup timed as between two clocks of one waveform, hold cut
   * - Port budgets
     - Every pin 3 ns max and 0 min from the edge of its own clock, ``scan_en`` on both clocks
     - Every pin 3 ns max and 0 min from the edge of its own clock
   * - Drivers and loads
     - BUFx4 on every input, 10 fF on every output
     - BUFx4 on every input, 10 fF on every output
   * - Models for the top
     - ``adp_shift_ss.lib``, ``adp_shift_tt.lib``, ``adp_shift_ff.lib``
     - ``adp_capture_ss.lib``, ``adp_capture_tt.lib``, ``adp_capture_ff.lib``

The tester must keep to this protocol, which the capture constraints assume.

1. ``scan_mode`` is set high before the first shift and stays high until the test ends. It is a static pin and
   its transitions are not timed.
2. Shift runs both clocks at 10 ns with their rising edges aligned, ``scan_en`` high. Every test pin changes
   between 0 and 3 ns after the edge of its own clock.
3. After the last shift edge ``scan_en`` falls, again within 3 ns of an edge, and at least one full period passes
   before the capture edge. The shift mode times this fall (and the rise before the next unload) to every scan
   mux and clock gate.
4. The capture cycle gives one rising edge on ``clk`` or on ``apb_pclk``, never on both in the same cycle. Other
   inputs, the resets included, may change in it within their 3 ns budget.
5. ``scan_en`` rises again and the next shift unloads the response.
6. To end the test, both resets are asserted while ``scan_mode`` is still high, ``scan_mode`` falls, and the
   resets are released as in steps 1 and 2 of the bring-up (Configuration). Without that the core would start
   from the last shifted state.

Because each capture cycle pulses one clock, a register of one clock never captures on the edge that launches
from the other, and hold is not checked across the clocks in capture. On a shift edge both clocks pulse, but every
register that the other clock feeds is a scan flip-flop, which then takes SI. Setup across the clocks is timed,
since the launching clock's last edge lies at least one period before the other clock's capture edge.

With ``scan_mode`` high, ``rst_n`` and ``apb_presetn`` drive their domains' resets directly, past the
synchronizers. The top may hold them high during a pattern or let the patterns drive them. The four flip-flops of
``u_rst_core`` and ``u_rst_apb`` sample the pins and are clocked as in functional use, but their outputs are not
used while ``scan_mode`` is high, so they are on no chain. The capture constraints therefore do not check the
setup and hold of the two first flops, which sample the pins, and scan test does not cover the four.

In capture each clock gate follows its functional enable, which its latch takes while the clock is low and holds
while it is high, so a gated branch gets the capture edge only when its enable, as loaded by the shift, is high.
The top's pattern generator must model the gates so. The memories are clocked by ``clk`` in every mode, and their
enables, addresses and write data come from the scan registers' functional logic. They therefore read and write
on every shift edge at addresses that the partly shifted state gives, and their read data at the capture edge is
unknown. The pattern generator must treat them as black boxes whose outputs are unknown in capture and mask every
captured bit that depends on them. Their read data is still timed into the logic at 10 ns in capture.

``views/adp_capture_masks.txt`` lists those bits: 878 scan flip-flops whose D input the read data of a memory can
reach through logic (``make eco-capture-masks``, run 25). They are the grid's read word and the drain buffer (384, from
the four banks), the NLMS fetched state (256, from both state memories), the predictor's slot indices and valid
bits (192) and the first FFT stage's held sample and tag (46). No read bit reaches a clock gate's enable, an
output port or another memory's input. The list comes from a structural trace without constants, so it may name
a few bits that ``scan_mode`` blocks, but it names every bit that logic can reach. The names are those of the routed
netlist without the escape character.

A capture simulation of the routed netlist with the memories' read data forced unknown confirms the list (``make
eco-check-capture``, run 27). In 20 random patterns on each clock, 778 registers captured X on ``clk``, every one of
them listed, and none on ``apb_pclk``. The 100 listed registers that never showed X are predictor slot indices and
valid bits, which take the read word only for the slot row that the loaded state selects. The top should mask all
878, since its own patterns will select other rows.

Sign-off met both test modes on release 1.1's layout at SS, TT and FF (run 21). The least setup slack is 4.82 ns in
shift and capture alike, and the least hold slack is 8.3 ps in shift (``scan_en`` to ``u_cfg.u_apb_side.hold[28]``
at FF) and 10.1 ps in capture (a scan input at FF). The test pins have these margins within their 3 ns budgets at
SS, from ``make eco-check-paths``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Mode
     - Setup at SS
     - Hold at FF
   * - ``scan_in``
     - Shift and capture
     - 6.74 ns
     - 16.9 ps
   * - ``scan_out``
     - Shift and capture
     - 6.67 ns
     - 58.2 ps
   * - ``scan_en``
     - Shift
     - 6.60 ns
     - 7.9 ps
   * - ``rst_n``, ``apb_presetn``
     - Capture
     - 3.75 ns
     - 55.2 ps

The top times each test mode of the row with that mode's models and its own constraints of the mode. The shift and
capture models agree with flat timing of the routed netlist within 0.96 ps on every port at every corner (runs 25
and 30). Like the functional models from release 1.2.1, they time the two inputs of a gate that share a net one by
one, as sign-off does (Timing models).

The shift mode's constraints up to release 1.1 held ``scan_en`` high by case analysis, so its pin was not timed.
From release 1.2 it is timed as above. Release 1.1's SDC views equal release 1.0's, which are kept in
``views/release-1.0``.


Denser derivative (release 1.3)
-------------------------------

Release 1.3 is the same function in a smaller outline (Foshan-ADP denser derivative): the patched RTL of release
1.1, laid out anew from 70% starting utilization. Clock, ports, modes, budgets and the specification's limits are
unchanged, and so are the pins' layers, widths, pitch along the chains and the tracks they stand on. Its views are
in ``views/dense``, and their first line names the derivative and its outline. A row holds copies of one macro
only: the chain pins of release 1.2.1 and release 1.3 stand at different heights and do not meet.

Outline and row
~~~~~~~~~~~~~~~

The outline is 138.240 x 207.360 um (28,665.5 um^2, against 158.976 x 238.410 um). Copy k has its origin at
(x0 + 138.240 k, y0), and the row of eight is 1,105.920 um long (1,271.808 um before) and 207.360 um high. Copies
are placed R0, side by side with no gap, as before.

Pins
~~~~

The offsets are from the copy's origin, in the derivative's LEF (``views/dense/adp.lef``).

.. list-table::
   :header-rows: 1
   :widths: 34 8 7 33 18

   * - Pins, in order of increasing offset
     - Edge
     - Layer
     - Centres (um)
     - Pitch, width (um)
   * - ``est_in_*`` (west), ``est_out_*`` (east), data 0 to 63, side 0 to 19, valid
     - west, east
     - M4
     - y = 87.372 to 119.628
     - 0.384, 0.024
   * - ``pred_in_*`` (west), ``pred_out_*`` (east), in the same order
     - west, east
     - M6
     - y = 87.376 to 119.632
     - 0.384, 0.032
   * - ``apb_pslverr``, ``apb_pready``, ``apb_prdata[31]`` to ``[0]``
     - north
     - M5
     - x = 38.796 to 51.468
     - 0.384, 0.024
   * - ``apb_pwdata[31]`` to ``[0]``
     - north
     - M5
     - x = 51.852 to 63.756
     - 0.384, 0.024
   * - ``apb_paddr[7]`` to ``[0]``, ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_presetn``
     - north
     - M5
     - x = 64.140 to 68.364
     - 0.384, 0.024
   * - ``apb_pclk``, ``clk``, ``rst_n``
     - north
     - M5
     - x = 68.748, 69.132, 69.516
     - 0.384, 0.024
   * - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - north
     - M5
     - x = 69.900 to 76.428
     - 0.384, 0.024

Estimate pin n is centred at y = 87.372 + 0.384 n and prediction pin n at y = 87.376 + 0.384 n, 15.504 um and
15.488 um lower than in release 1.2.1. The north pins stand at 0.384 um (eight M5 tracks) instead of 0.48 um, so
that the APB pins lie between the two state memories, and ``clk`` is at the centre of the north edge. The pins stay
on the block's M4, M5 and M6 tracks, and on the chip's under the conditions of Pins above.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The width is 720 periods of 0.192 um (80 x 1.728 um), so the reserved tracks lie at x = 0.016 + 0.192 m um with
m = 0 to 719 in each copy, 5,760 over the row, and the pattern runs on unbroken from copy to copy. The conditions on
x0 are those of Layers and the reserved M7 tracks above. The LEF draws obstruction over the whole outline on M1 to
M9, and the layout holds no M7 within 0.048 um of a reserved track (``make dense-check-obstruction``).

Power
~~~~~

The supply pins are 26 vertical M9 stripes, 1.6 um wide, from y = 1.071 to 206.289 um: ``VSS`` at 2.28 + 10.8 j to
3.88 + 10.8 j um and ``VDD`` at 5.48 + 10.8 j to 7.08 + 10.8 j um, j = 0 to 12. At each seam the last ``VDD``
stripe of copy k (135.08 to 136.68 um) and the first ``VSS`` stripe of copy k + 1 stand 3.84 um apart. The grid
below is release 1.0's, and the top joins the stripes as described under Power.

IR drop and timing
~~~~~~~~~~~~~~~~~~

The derivative's own drop is 1.60% of VDD and 1.35% of VSS, at the delay line (run 33), against release 1.2.1's
1.61% and 1.38%. The top's share of the 3% (IR drop, above) therefore stands, but the row now draws its 528 mW over
1,105.92 um instead of 1,271.81 um, about 15% more current per um of row, which the top's own grid must carry.

The derivative's models agree with flat timing of its routed netlist within 0.85 ps in every mode and at every
corner (run 41). They rest on the router's extraction, as the current layout's do, and the study of that gap was
run again on them against sign-off's parasitics (``make dense-extraction-study``, on run 41's build). The top sets
the models' cell derate to 0.91 early and 1.07 late (the late ratio is 1.011, at ``apb_prdata[27]``), and the
margins of 4 ps of setup and 5 ps of hold at a copy's chain and APB inputs cover the gaps (2.70 ps on setup and
3.47 ps on hold). In the test modes the gaps are larger: the top allows 5 ps more setup and 10 ps more hold at the
scan inputs (1.70 and 9.77 ps), and 8 ps more hold at ``rst_n`` and ``apb_presetn`` in capture (7.89 ps).

What a top built for release 1.2.1 must change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The row's placement: origins 138.240 um apart, the row 165.888 um shorter and 31.05 um lower.
- The chain's head and receiver at the row's ends, which meet the west and east chain pins 15.5 um lower.
- The north connections: APB, clock, reset and test pins at the new x offsets and 0.384 um pitch.
- The bus tracks over the row (720 reserved tracks a copy) and the straps over the 26 M9 stripes of each copy.
- The current that the top's grid carries along the row (IR drop and timing, above).
- The hold margins at the scan inputs and, in capture, at the resets (IR drop and timing, above).
- Every timing view: the derivative's Liberty models at SS, TT and FF for the functional, shift and capture modes,
  its SDC files and its capture masks. The budgets and the chain's three cycles of latency are unchanged.

Faster speed grade (release 1.4)
--------------------------------

Release 1.4 is the same function closed at 1.2 GHz (Foshan-ADP faster speed grade): the patched RTL of release
1.1, synthesized anew at 833 ps and laid out in release 1.2.1's floorplan. Its views are in ``views/fast``, and
their first line names the speed grade, its period and its outline. The speed grade is a drop-in for release
1.2.1 in the row: its copies abut as release 1.2.1's do.

What stays
~~~~~~~~~~

The outline (158.976 x 238.410 um), the pins with their names, places, layers and widths, the chain and north
pin offsets, the M7 reserve, the M9 supply stripes, the row's pitch and the seams are release 1.2.1's. The LEF
abstract equals release 1.2.1's in everything but its first line, and ``make fast-check-lef`` compares the
outline, every pin shape and the M7 obstruction with the committed release LEF. The chain latency of three cycles,
the port budgets of the specification (330 ps at the chain ports, 2.2 ns at the APB, 3 ns in the test modes) and
the modes are unchanged.

Clock
~~~~~

``clk`` runs at 833 ps. ``apb_pclk`` stays at 5 ns, and the test modes at 100 MHz. From ``make fast-check-clock``
on the routed layout with its SS parasitics (run 37):

=====================================================  ===================  ===================  ========
figure                                                 release 1.2.1        speed grade          limit
=====================================================  ===================  ===================  ========
``clk`` insertion (late), memories included            296.3 ps             284.1 ps             350 ps
``clk`` skew, registers and memory clock pins          37.3 ps              37.8 ps              80 ps
west and east chain-port registers, spread             11.4 ps              20.7 ps              30 ps
``apb_pclk`` insertion (late)                          121.2 ps             115.6 ps             350 ps
=====================================================  ===================  ===================  ========

The top balances its tree to the speed grade's latency as it did to release 1.2.1's, from the models' clock
arcs.

Timing models
~~~~~~~~~~~~~

The speed grade's models rest on the router's extraction, as release 1.2.1's do. The study of that gap was run
again at 833 ps (``make fast-extraction-study``), on the build of the release run of commit 67c183f (run 38) with
the SS parasitics of that run's sign-off. Every model of the three modes at SS, TT and FF was rebuilt on sign-off's
parasitics and compared with the committed one:

========================================  =============  ===========  ================================
figure                                    current        speed grade  largest gap, speed grade
                                          layout
========================================  =============  ===========  ================================
cell derate of the models, early          0.91           0.91         ratio 0.973, ``est_out_data[17]``
cell derate of the models, late           1.06           1.07         ratio 1.004, ``est_out_data[39]``
setup margin at the chain and APB inputs  4 ps           5 ps         4.16 ps, ``est_in_data[52]``
hold margin at every input                5 ps           7 ps         3.78 ps, ``apb_pwrite``
setup margin at the scan inputs           5 ps           6 ps         5.03 ps, ``scan_in[3]``
hold gap at the scan inputs                                           4.49 ps, ``scan_in[2]``
hold gap at the resets in capture                                     3.76 ps, ``apb_presetn``
========================================  =============  ===========  ================================

The figures are release 1.5's, from the study on run 41's build and sign-off parasitics. The top sets these
derates on the speed grade's models in place of its own 0.95 and 1.05, and allows the margins as more uncertainty
on the paths that end at a copy's input pins, in every mode. The 7 ps of hold cover the scan inputs and the resets
too. Each gap is largest at SS, and the three modes give the same figures on the chain and APB pins. Release 1.4's
study gave 4 ps of setup margin at the inputs and 5 ps at the scan inputs, so a top closed against release 1.4
allows 1 ps more setup at each. The derate of 1.07 and the 7 ps of hold stay from release 1.4, which they still
cover (ratio 1.004, gap 3.78 ps).

What a top built for release 1.2.1 must change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock: ``clk`` at 833 ps, with the same uncertainty.
- Every timing view: the speed grade's Liberty models at SS, TT and FF for the functional, shift and capture modes,
  its SDC files and its capture masks (``views/fast``).
- Power and drop: one copy draws 74.1 mW at TT on the sign-off workload (run 37, an estimate, since the memories'
  power is what their views and the specification state), so the row draws about 592 mW instead of 528 mW. The
  copy's own drop is 1.81% on the worse rail, which leaves the top 1.19% of the 3%. A top grid built to release
  1.2.1's share (1.44% and 1.66% at 528 mW) must be made stronger to hold 1.19% at 1.12 times the current.
- Derate and margins: the late derate of the models becomes 1.07 (current layout: 1.06), the hold margin at a
  copy's chain and APB inputs 7 ps (5 ps), and the setup margins 5 ps at those inputs (4 ps) and 6 ps at the scan
  inputs (5 ps). Timing models below gives the figures.

What stays: the outline, pins, layers, tracks, M7 reserve, LEF, row pitch, seams and the chain's three cycles of
latency.
