Run 42: the longest clk period of the configuration transfer
=============================================================

A reset could cut the configuration transfer's handshake short, and then the APB side reloads the held word one
``apb_pclk`` cycle after it drops the request, whatever the core has seen of that request. With a ``clk`` slow
enough against ``apb_pclk``, the core takes the word as it changes, and the crossing's waiver, which said that the
word is held until the acknowledge, was not true there. The documents now state the longest ``clk`` period at
which the block may be used, and the waiver gives the reason that holds; the RTL and the layouts are unchanged.

This run is the derivation of that limit, from the RTL of ``adp_cfg_apb``, ``adp_cfg_core`` and ``adp_sync`` as
read at commit a2c9872, and the clock-ratio study (``make cfg-ratio-study``) on the patched copy at that commit.
The configuration handshake (request, acknowledge, take, reload and the start of a copy) is the same in release
1.0 and in the patched copy, so the limit holds for every release. No layout, view or sign-off run is part of
this run.

Derivation
----------

T is the ``clk`` period, P the ``apb_pclk`` period and D the request's crossing delay, at most 941 ps since the
constraints bound every path between the clocks to one ``clk`` period (``set_max_delay -ignore_clock_latency``).
The held word's own crossing is taken as 0 ps: the shortest path of the word against the longest of its
qualifier. The synchronizer's metastable cycle is counted in full: the first ``clk`` edge after a change of the
request reaches the first flop may take the old or the new value, and only the second is sure.

1. Core reset after the take. The take raises the acknowledge; a core reset clears it, with the request's
   synchronizer, and raises the reload request. If the APB side's synchronizer caught the acknowledge, the APB
   side drops the request at an edge E and, with the acknowledge gone again, starts a copy at E + P (the reload
   request, or a write since the last copy, asks for it). Out of its reset, the core's first flop may still take
   the dropped request as high at the first edge after its fall arrives, before E + D + T; the second flop passes
   it at the next edge, and the take comes one edge later, before E + D + 3T. The word changes at E + P, so it is
   stable at the take when **3T + D <= P**.
2. APB reset one cycle after a copy. The copy and the request's rise come at an
   edge C; the reset drops the request at C + P and, with the acknowledge's synchronizer cleared, the APB side
   copies its registers, now at their reset values, at C + 2P. The rise reaches the core by C + D; the first
   edge after it may miss it, the second puts it into the first flop, the third through the second, and the
   fourth takes the word, before C + D + 4T. Stable when **4T + D <= 2P**.
3. Status return in an APB reset (release 1.5's layouts, where the APB reset, brought onto ``clk`` by
   ``u_sync_apb_reset``, rests the core's side). The APB reset clears the APB side's acknowledge and its request
   synchronizer, and lasts at least two ``apb_pclk`` edges (the shortest pulse that the interface says is seen).
   The core's side drops its request before 4T + D after the reset enters the APB side (first edge may miss,
   second into the first flop, third out of the second, fourth drops the request), and then reloads the held
   status word in every cycle until the reset has left it. A request still standing when the APB side leaves its
   reset, 2P or more after it entered, could have the APB side take the word while the core's side reloads it.
   The request has dropped in time when **4T + D <= 2P**. After that the APB side takes a word only on a request
   that the core's side raises in the cycle of its last reload, and the APB side's synchronizer puts two edges
   between that rise and the take. In release 1.0 the APB reset leaves the core's side running, so the word
   stands while the request does.

The first case binds: T <= (P - D) / 3 = (5,000 - 941) / 3 = 1,353 ps. The interface states (P - 1 ns) / 3, 1,333
ps at P = 5 ns, which leaves 59 ps over the three ``clk`` periods for the taking registers' setup and hold and the
clock trees' skew. At 1,333 ps the second and third cases have 4T + D = 6,273 ps against 2P = 10,000 ps. At the
signed-off periods the first case has 3T + D = 3,764 ps at 941 ps and 3,332 ps at the speed grade's 833 ps, whose
constraints bound D to 833 ps, against 5,000 ps. Without the metastable cycle counted, the bounds are 2T + D <= P
(2,029 ps) and 3T + D <= 2P (3,019 ps); a ``clk`` of 4.7 ns, for example, is above both.

Clock-ratio study
-----------------

``make cfg-ratio-study`` (scripts/cfg_ratio_study.py, the bench in scripts/studies) runs the two sides of the
patched copy, joined by crossing wires that delay the request, the acknowledge, the reload request and the APB
reset by 941 ps and the held words by nothing. Writes of random values come in about a third of the ``apb_pclk``
cycles, and resets of random length at random times (a sixteenth chance in each cycle out of reset). A miss is a
held word that changes at its taker within 30 ps of a take. The synchronizer's model gives the first flop the old
or the new value at random where an edge comes within a whole period of its own clock after a change (the
metastable cycle counted), or, in the ``-aperture`` scenarios, within 30 ps. The sweep runs ``clk`` from 833 to
3,503 ps in steps of 10 ps, 4 seeds a period, 50,000 ``apb_pclk`` cycles a run: 5,360 runs, 56 s on 12 runs side
by side. Summary, as printed:

.. code-block:: text

   cfg_ratio_study: 5360 runs, clk 833 to 3503 ps in steps of 10, 4 seeds, 50000 apb_pclk cycles a run, apb_pclk 5,000 ps
   core-reset           configuration none missed up to 1343 ps, first miss at 1353 ps
   core-reset           status        none missed up to 3503 ps, no miss
   apb-reset            configuration none missed up to 2253 ps, first miss at 2263 ps
   apb-reset            status        none missed up to 2293 ps, first miss at 2303 ps
   both                 configuration none missed up to 1353 ps, first miss at 1363 ps
   both                 status        none missed up to 2403 ps, first miss at 2413 ps
   core-reset-aperture  configuration none missed up to 2003 ps, first miss at 2013 ps
   core-reset-aperture  status        none missed up to 3503 ps, no miss
   apb-reset-aperture   configuration none missed up to 2993 ps, first miss at 3003 ps
   apb-reset-aperture   status        none missed up to 3503 ps, no miss

The first misses fall where the derivation puts them, within the 30 ps that count as a miss: 1,353 ps for a core
reset, 2,265 ps for an APB reset, the status word's at 2,303 ps just past the same 2,265 ps bound, and 2,029 and
3,019 ps with a 30 ps aperture. No run missed at or below 1,343 ps, so none at the stated 1,333 ps. The core
resets of the ``core-reset`` scenarios last 2 to 4 cycles, those of ``both`` 2 to 40 cycles of their clocks.

What the study does not cover: it runs the RTL with fixed crossing delays, not the netlist with each path's own;
it counts a change within 30 ps of a take as a miss, with no cell's setup or hold; and its synchronizer model
resolves at once, so it shows the derivation's edge counts but not a metastable flop's resolution time. The clock
trees' skew and the crossings' actual delays in the layouts were not read.

Changes
-------

- Foshan-ADP interface, Ports: the ``clk`` row states the longest period, (``apb_pclk`` period - 1 ns) / 3, which
  is 1.33 ns with ``apb_pclk`` at 5 ns.
- Integration notes: the clock table's period row refers to it, and the paragraph on the held words says how long
  the configuration word is held where a reset cuts the handshake short.
- The common sign-off configuration: the held configuration word's waiver gives the reason that holds, held until
  the acknowledge, or where a reset cuts the handshake short for one ``apb_pclk`` cycle after the request drops,
  which covers the core's take at the periods that the interface allows. The status word's waiver stands as it
  was, since the third case holds at those periods.
- README: the open item on the held word's waiver is replaced by the limit.
