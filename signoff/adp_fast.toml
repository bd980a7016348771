# Foshan-ADP hard macro, release 1.4: sign-off configuration of the faster speed grade, the patched RTL
# synthesized and laid out anew at 833 ps in the released outline
include = ["signoff/adp_fast.limits.toml", "signoff/adp.common.toml", "signoff/adp.mends.toml"]
design = "build/fast/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period_ps = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { scan_en_timed = "1" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# In capture, as in shift, scan_mode takes both resets from the pins past their synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["capture"]
reason = "in capture, scan_mode takes both resets from the pins past their synchronizers, and the tester drives them as data inputs, timed against their clocks"

[files]
synth = "build/fast/flow/1_synth.v"
def = "build/fast/flow/6_final.def"
gds = "build/fast/flow/6_final.gds"

# The speed grade's hand-off views, committed by make fast-handoff, equal a fresh make fast-views
[[rebuilt]]
committed = "views/fast/adp.lef"
built = "build/fast/views/adp.lef"

[[rebuilt]]
committed = "views/fast/*.lib"
built = "build/fast/views/*.lib"

[[rebuilt]]
committed = "views/fast/*.sdc"
built = "build/fast/views/*.sdc"

[[rebuilt]]
committed = "views/fast/adp_capture_masks.txt"
built = "build/fast/views/adp_capture_masks.txt"
