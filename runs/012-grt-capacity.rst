Run 12: overflow at global route
================================

The first adjustments (M2 0.5, M3 0.35, M4 0.2, M5 to M7 0.15) left one to seven gcell edges one track over
their adjusted capacity, each with free tracks left, and the detailed router finished clean every time.
The edges moved with each placement: the top of the south memories at about 85 um in run 9, and the
strip between the index memory's pins and the clock trunk (x 66 to 78 um, y 190 to 197 um) in run 11,
where the memory's M4 pins run east across the trunk.

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:16 usage:17 congestion:1
   	bbox = (76.3800, 192.0900) - (76.9500, 192.6600) on Layer -

Run 10 met it with 0.4, 0.3 and 0.15 on the placement of the time, and run 11's new placement did not.
The adjustments were then lowered in two steps, judged at global route, to 0.25 on M2 and M3 and 0.1 on M4 to
M7. The reserved M7 tracks are blockages in the database, so M7 needs no adjustment for them. Detailed
routing stayed clean and took about the same time (18 to 25 s).

=====================  ==============  =========  ============
adjustments            overflow (run)  WNS grt    WNS final
=====================  ==============  =========  ============
0.5 0.35 0.2 0.15      2 (run 9)       +6.78 ps
0.4 0.3 0.15           0 (run 10)      +6.41 ps   +33.79 ps
0.4 0.3 0.15           7 (run 11)      +10.94 ps  +13.23 ps
0.3 0.3 0.1 0.15 0.1   1               +18.15 ps
0.25 0.25 0.1          0 (run 12)      +10.76 ps  +9.26 ps
=====================  ==============  =========  ============

The placer does not see these settings, since they are set in the global-routing stage alone.
