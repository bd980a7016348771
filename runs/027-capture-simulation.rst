Run 27: capture simulation of the current layout against the capture masks
===========================================================================

Release 1.1's layout and release 1.2's views, as in runs 25 and 26. Run 25 listed the 878 scan flip-flops that the
memories' read data can reach in capture, from a structural trace without constants, and no capture simulation had
been run. This run adds one: ``make eco-check-capture`` (``scripts/checks/capture_sim.py``) simulates the routed
netlist through the protocol of the integration notes, with the memories' output pins forced unknown from the last
load edge through the capture edge, and fails when a register that captured X is not in the masks.

The first pattern gives a shift edge in place of the capture, and every register held its predecessor's bit on all
eight chains, so the decode of the unloaded bits from chain order, lockup latches and inversions is right. Then
20 patterns were captured on each clock. It took 34 s with four simulator threads.

.. code-block:: text

   make eco-check-capture
   8491 scan registers on 8 chains, 8 memory output pins unknown in each capture
   shift in place of a capture: every register took its predecessor's bit
   clk capture, 20 patterns: 8392 registers captured, 6690 changed, 778 X captured, 778 of them listed, 100 listed never X
   apb_pclk capture, 20 patterns: 99 registers captured, 71 changed, 0 X captured, 0 of them listed, 878 listed never X
   PASS capture_sim

==========  ======================  =======  ==========  ========  ===============
capture on  registers on the clock  changed  captured X  X listed  listed, never X
==========  ======================  =======  ==========  ========  ===============
``clk``     8,392                   6,690    778         778       100
apb_pclk    99                      71       0           0         878
==========  ======================  =======  ==========  ========  ===============

Every register that captured X is in the masks. The 100 listed registers that never showed X are predictor slot
indices (88) and valid bits (12). They take the read word only for the slot row that the loaded state selects, and
a valid bit also needs the user's flag, so 20 random patterns reach only part of them. They stay listed, since the
list must hold every bit that logic can reach. No read data reached a register on ``apb_pclk``.

The kit's SRAM models start with unknown contents, so most of their read data is X in this run even without the
forces. A run with the forces left out, made while the check was written and not kept, captured X in 719
registers. The forces added 59: the 46 held sample and tag bits of the first FFT stage, behind the register file
whose model writes known data, and 13 slot bits. To see the check fail, we ran it once with the 39 names
``u_drain.buffer_data[0][1*]`` cut from the masks. It named them as captured X and not listed, and failed.

Not run here: capture patterns from a pattern generator, and any X source other than the memories. The resets
were held high throughout, so a capture with a reset asserted was not simulated.
