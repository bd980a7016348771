Run 29: further DRC draws on the current layout
===============================================

Run 18 drew three more DRC samples of release 1.0's layout. The ECO of release 1.1 added 29 cells and rerouted 73
nets, and since then only the draw of each release run had checked the current layout. We ran the DRC check
alone three more times on the build of the current layout (the same layout as run 28), each with a draw of its own
and a folder of its own, the three side by side on 4 cores each:

.. code-block:: text

   signoff run signoff/adp_eco.toml --only drc --seed 2 -j 4 --out /var/cache/adp-scratch/drc-eco-seed2
   signoff run signoff/adp_eco.toml --only drc --seed 3 -j 4 --out /var/cache/adp-scratch/drc-eco-seed3
   signoff run signoff/adp_eco.toml --only drc --seed 4 -j 4 --out /var/cache/adp-scratch/drc-eco-seed4

=====  =======  ==============================================  ======================
seed   windows  result                                          stock-rule markers
=====  =======  ==============================================  ======================
(run)  77       pass, in the release run 28                     54,579 in 12 rules
2      77       PASS drc, 3 of 3 items passed                   53,194 in 13 rules
3      77       PASS drc, 3 of 3 items passed                   52,537 in 15 rules
4      77       PASS drc, 3 of 3 items passed                   53,768 in 15 rules
=====  =======  ==============================================  ======================

Each took about 24 minutes and ended with ``SIGNOFF PARTIAL``, since it is no sign-off. The seeds are run 18's, and
the marker counts of the stock rules, which the deck does not judge, differ from run 18's by 7 to 13 markers a
draw. We did not count how many distinct windows the four draws cover on this layout. Windows outside the draws
have not been checked by the deck.
