Foshan-ADP integration notes
============================

Eight copies of the ``adp`` macro stand abutted in one row of the SoC, one copy for each 100 MHz carrier. Two chains
run west to east through the row. The head of the row, at its west end, sends every carrier's channel estimates on
the estimate chain and offers empty beats on the prediction chain. Each copy takes its own carrier's estimates and
fills the empty beats of its own slots with predictions, which leave the row at its east end. The ports and
registers of one copy are given in Foshan-ADP interface.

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
     - The engine takes 8,248 cycles for a user.
   * - Each copy owns two of the sixteen slots (two bits set in SLOTMAP), and no two copies own the same slot.
     - Two slots drain a user's 1,024 result beats in 8,192 cycles, within one user period.
   * - The head drives the slot number (side[3:0], 0 to 15) and sets slot-valid (side[4]) on every empty beat it
       offers, so that every slot comes once in 16 cycles.
     - A copy fills an empty beat only when slot-valid is set and the slot is one of its own.

The rate and span rules leave little freedom. A user's 1,023 gaps of at least eight cycles already span 8,184
cycles, so there are only eight cycles of slack in a user, and in practice the head sends the carriers in a fixed
rotation, one beat of each carrier in every eight cycles. The estimate chain then carries 8,192 beats in every
8,300 cycles.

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

Abutment
--------

The copies are placed side by side in the same orientation (R0), so that the east chain pins of one copy meet the
west chain pins of the next. The chain pins sit on M4 and M6 in the middle band of the outline, at identical
offsets, layers and tracks on both edges, and no wire is needed between copies. The outline is 1.5 times as tall
as it is wide. Clock, reset, APB and test pins are on the north edge on M5, with ``clk`` at its centre.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use over the row
   * - M1 to M6
     - The block's own signals, power rails and straps
   * - M7
     - Two tracks in three for the block, and one in three reserved for the top's buses that pass over the row
   * - M8, M9
     - The block's power mesh, with the supply pins on M9

The width is a multiple of 1.728 um (32 sites of 54 nm, 27 M7 tracks of 64 nm). The pattern of reserved tracks
repeats every three tracks, so it repeats exactly from one copy to the next. Once the first copy's M7 tracks lie on
the chip's M7 grid, the reserved tracks of all eight copies lie on one grid across the row. The block's layout holds
no metal on a reserved track, but the LEF abstract draws the reserved tracks as obstruction like the rest of M7, so
the top places its buses on them as pre-routed wires rather than by its router. The top
connects its power grid to the supply pins on M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 941 ps
     - Core and both chains
   * - ``apb_pclk``
     - 5 ns
     - APB slave, asynchronous to ``clk``

In shift mode both clocks run at 10 ns. ``scan_en`` and ``scan_mode`` must be held low in functional operation.

The chain paths between neighbouring copies are timed by the top with the Liberty models. The block repairs hold on
its chain inputs assuming that the ``clk`` pins of neighbouring copies switch together, so any skew that the top
adds between them must be checked for hold at FF.

Each copy has a core reset (``rst_n``) and an APB reset (``apb_presetn``), and either can be asserted alone while
the other domain runs on. Note that a copy in core reset cuts both chains, which affects the whole row east of it.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Event
     - What the row sees
     - What the top does
   * - ``rst_n`` low
     - The copy's chain outputs are low from the first rising ``clk`` edge, and beats that reach it are lost.
       Copies further east see no estimates and no offered slots, and predictions filled further west are lost.
       Users of later copies that lose beats are dropped as broken when their next beat arrives.
     - Nothing
   * - ``rst_n`` high
     - Chain inputs are sampled again from the third rising ``clk`` edge. The copy fetches every register from its
       APB side and takes no user until that transfer has landed (at most 20 ``apb_pclk`` cycles plus 10 ``clk``
       cycles). Its carrier's next user that starts after that is taken.
     - Nothing, because the copy reloads its registers itself
   * - ``apb_presetn`` low
     - The registers return to their reset values, and accesses wait with ``apb_pready`` low. The core runs on.
     - Nothing, since accesses wait by themselves
   * - ``apb_presetn`` high
     - Accesses complete from the third rising ``apb_pclk`` edge. The reset values reach the core, so SLOTMAP 0
       stops the drain at once and CARRIER 0 is taken at the next user.
     - Writes CARRIER, SLOTMAP, STEP and KBINS again

Hand-off views
--------------

``make views`` builds the views for the top from the routed database into ``build/views``. The LEF abstract,
the Liberty models and the SDC files are committed in ``views/`` (``make handoff`` copies them there), and the
sign-off compares them with each fresh build. The GDS, the netlist and the SPEF stay in the build: ``make gds
views`` makes them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The layout with the kit's standard cells merged in. The kit has no layout of its SRAM macros, so the GDS
       cannot contain them.
   * - LEF
     - The abstract with outline, pins and obstruction. On M7 the obstruction covers the whole outline, the
       reserved tracks included, so that the top's router takes no M7 track over the block by itself.
   * - Liberty
     - Timing models at SS (0.63 V, 100 °C), TT and FF
   * - Netlist
     - The routed netlist with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - The constraints of the functional and shift modes

The kit's SRAMs have a typical view only, which the block's timing covers with a derate. No port path passes
through an SRAM, so the port timing in the Liberty models does not rest on that view.

IR drop
-------

The specification's limit of 3% static IR drop per rail applies to the whole path from the chip's supply to the
block's cells. That drop is the top's drop down to the block's M9 supply pins plus the block's own drop from the
pins to its cells, and the block's sign-off measures only the second. The top must therefore keep its own drop to
the pins of every copy within what the block's measured figure leaves of the 3%. The block's figure is in its
sign-off report: 1.56% on VDD and 1.34% on VSS in run 015, which leaves the top about 1.4% of the 3%.
