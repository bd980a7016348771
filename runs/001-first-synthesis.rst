Run 1: first synthesis of the full RTL and the choice of K_MAX
==============================================================

The first synthesis of the whole RTL at ``K_MAX`` = 16 (commit 971a784, ``make synth``, slow corner, 8
threads) gave 48,108 cells and 8,492 registers. The count by top-level instance, from
``build/flow/1_synth_units.txt``:

===========  ======  =====  =====
unit         cells   flops  share
===========  ======  =====  =====
u_engine     21,837  3,740  45.4%
u_predict    10,688  1,301  22.2%
u_select      7,028  1,467  14.6%
u_recon       2,227    594   4.6%
u_drain       1,551    408   3.2%
top level     1,482      0   3.1%
u_grid        1,448    182   3.0%
u_pred          515    255   1.1%
u_est           509    255   1.1%
u_tap           391    122   0.8%
u_cfg           361    136   0.8%
u_apb            65     28   0.1%
resets            6      4   0.0%
total        48,108  8,492
===========  ======  =====  =====

Unit syntheses of the selector, predictor and reconstruction at ``K_MAX`` = 12 and 16 put one sorter entry
with its stored prediction at about 474 cells (285 in the sorter, 132 in the predicted-bin table, 57 in the
predictor's read muxes), so ``K_MAX`` = 12 would give about 46,200 cells. Since every value in the allowed range
lies below 50,000, ``K_MAX`` stays at 16, the value nearest 50,000. The plan's estimate of about 45,000 cells
before scan and repair was 7% low, mostly in the engine (21,837 against 21,000) and the predictor, whose
prefetch registers take about 700 cells.

After scan insertion, repair and detailed placement the same netlist held 52,335 cells (3_3_place), and 54,593
after the clock-tree trial with its hold buffers.
