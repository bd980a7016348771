Run 11: the reset bypass in the synchronizers
=============================================

The first sign-off of the crossings (on run 8) failed the reset entry:

.. code-block:: text

   fail reset/rst_n: apb_presetn reaches u_apb.u_gate.u_cell.ENA, which is no flip-flop, apb_presetn to
   u_apb.carrier[0]: stage 1 of 2 (u_apb.carrier[0]) must feed one flip-flop of its own clock and nothing
   else ... and 707 more

``adp_reset_sync`` ends in the test bypass ``rst = scan_mode ? !rst_n : stages[1]``. Synthesis built that
mux as ``OA222`` with the consensus term of its two data inputs, ``(rst_n | stages_n)``, and merged it
into the logic of ``apb_pready`` and the synchronous resets. With ``scan_mode`` held at 0 the consensus
term still passes the raw pin, so the check sees ``rst_n`` (862 registers) and ``apb_presetn`` (72
registers) reach registers past their synchronizers. The function is right; the structure is not.

Run 9 kept ``adp_reset_sync`` whole in synthesis (``set_keep_hierarchy -ports``), which stopped the
merge. It also ended the copies that synthesis had made of the synchronizer stages for their load
(``u_rst_core.stages[0]$_DFF_PN1__5417`` and ``__5473``, ``stages[1]$_DFF_PN1__5472``, and one of
``u_rst_apb.stages[0]``). Copies of a first stage can resolve a release in different cycles, so parts of
the core would leave reset one clock apart. The bypass inside was still ``OA222`` with the consensus term and the check failed the same
way. Run 11 adds a step to the scan swap that rebuilds each bypass as ``OA22`` on the same nets, the
same function without the consensus term; with ``scan_mode`` low its first term is constant and the raw
reset stops there. The equivalence and crossing checks both see the change.

==================================  ==================  ==================
figure                              run 8               run 11
==================================  ==================  ==================
crossings                           fail (reset/rst_n)  pass
registers the raw resets reach      934                 0 (synchronizers)
WNS at 6_final                      +15.90 ps           +13.23 ps
hold at 6_final                     +10.33 ps           +10.16 ps
==================================  ==================  ==================

A kit cell for the bypass in ``adp_reset_sync`` would make the layout step unnecessary.
