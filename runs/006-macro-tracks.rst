Run 6: memory pins on the M4 tracks
===================================

Run 5 was the first to reach detailed routing, and the router stopped before its first iteration:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_grid.banks\[0\].u_bank.u_macro/rd_out[0] (fakeram_256x128).
   2333 pins have none ... 2333 pins of blocks lie on no track of their layer

Every pin of the kit's memories lies on M4, with its centre 0.012 um above a multiple of 0.048 um from the
macro's origin. The M4 tracks start at 0.012 um with the same pitch, so a macro's origin must sit on a
multiple of 0.048 um. The floorplan put the south macros on the core edge at 1.08 um and the north ones
under it at 153.33 um, both 0.024 um off.

The floorplan now moves each macro inward by less than one track until its M4 pins lie on the tracks: up
in the south band (1.104 um) and down in the north band (153.312 um). The gap left at the core edge holds
no row. Global routing was unchanged, and detailed routing then finished clean in five iterations.

===================  ===================  ===========
figure               run 5                run 6
===================  ===================  ===========
pins without access  2333                 0
router violations    (stopped)            0
WNS after routing    n/a                  +15.90 ps
hold after routing   n/a                  +7.93 ps
===================  ===================  ===========
