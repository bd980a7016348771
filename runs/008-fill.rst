Run 8: fill for every threshold voltage
=======================================

Run 7 took the ECO through clean and stopped in the fill stage:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

The rows hold cells of three threshold voltages, and a gap between two RVT cells needs an RVT filler to
keep the implant continuous. Fill now takes ``FILLER`` and ``FILLERxp5`` of each Vt in ``kit_vts``.

Decap cells were left out. They carry M1 obstructions, and fill comes after routing, where the router's
M1 wires already lie. Fill with the plain fillers alone places 534,789 instances, which makes the final
DEF about 110 MB.

==================  ===================  ===========
figure              run 7                run 8
==================  ===================  ===========
stage reached       5_3_eco              6_final
WNS                 +15.90 ps            +15.90 ps
hold                +10.33 ps            +10.33 ps
router violations   0                    0
==================  ===================  ===========
