Run 18: further DRC draws on the release layout
===============================================

Sign-off's DRC deck runs on a sample of the die: 77 of its 384 windows of 10 um, drawn afresh with ``--seed``.
To see more of the release layout, we ran the DRC check alone three more times on the build of run 17 (release
commit 158491c), each with a draw of its own and a folder of its own:

.. code-block:: text

   signoff run signoff/adp.toml --only drc --seed 2 -j 4 --out /var/cache/adp-drc-seed2
   signoff run signoff/adp.toml --only drc --seed 3 -j 4 --out /var/cache/adp-drc-seed3
   signoff run signoff/adp.toml --only drc --seed 4 -j 4 --out /var/cache/adp-drc-seed4

=====  =======  ==============================================  ======================
seed   windows  result                                          stock-rule markers
=====  =======  ==============================================  ======================
(run)  77       pass, in the release run 17                     54,572 in 12 rules
2      77       PASS drc, 3 of 3 items passed                   53,184 in 13 rules
3      77       PASS drc, 3 of 3 items passed                   52,527 in 15 rules
4      77       PASS drc, 3 of 3 items passed                   53,755 in 15 rules
=====  =======  ==============================================  ======================

The draws overlap. Counted by the centre of each window's clipped shapes, the four draws checked 169 distinct
windows of the 384, about 44% of the die, with no marker in a judged rule. Markers of rules that stock blocks break
too are not judged by the deck, as in every run. Each such run ends with ``SIGNOFF PARTIAL``, since it is no
sign-off; it adds evidence and changes no verdict. The other 215 windows have not been checked by the deck.
