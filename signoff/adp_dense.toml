# Foshan-ADP hard macro, release 1.3: sign-off configuration of the denser derivative, the patched RTL laid out
# anew in 138.24 x 207.36 um
include = ["signoff/adp_dense.limits.toml", "signoff/adp.common.toml", "signoff/adp.mends.toml"]
design = "build/eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
synth = "build/eco/flow/1_synth.v"
def = "build/dense/flow/6_final.def"
gds = "build/dense/flow/6_final.gds"

# The derivative's hand-off views, committed by make dense-handoff, equal a fresh make dense-views
[[rebuilt]]
committed = "views/dense/adp.lef"
built = "build/dense/views/adp.lef"

[[rebuilt]]
committed = "views/dense/*.lib"
built = "build/dense/views/*.lib"

[[rebuilt]]
committed = "views/dense/*.sdc"
built = "build/dense/views/*.sdc"

[[rebuilt]]
committed = "views/dense/adp_capture_masks.txt"
built = "build/dense/views/adp_capture_masks.txt"
