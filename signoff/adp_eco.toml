# Foshan-ADP hard macro, the current layout (release 1.5): sign-off configuration of the ECO on release 1.0's layout
include = ["signoff/adp.limits.toml", "signoff/adp.common.toml", "signoff/adp.mends.toml"]
design = "build/eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# From release 1.2, shift times scan_en as the tester's pin (constraints/shift.sdc, scan_en_timed)
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { scan_en_timed = "1" }

# Release 1.2: scan capture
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
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# The hand-off views of the current layout, committed by make handoff, equal a fresh make eco-views
[[rebuilt]]
committed = "views/adp.lef"
built = "build/eco/views/adp.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/eco/views/*.sdc"

[[rebuilt]]
committed = "views/adp_capture_masks.txt"
built = "build/eco/views/adp_capture_masks.txt"

# What the ECO keeps of release 1.0's routed, filled layout
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_cfg.u_apb_side.flush_wanted$_SDFF_PP0_", "u_cfg.u_apb_side.hold[28]$_DFFE_PP_",
          "u_cfg.u_core_side.cfg_flush$_SDFF_PP0_", "u_cfg.u_core_side.u_sync_apb_reset.*", "u_tap.defer*",
          "u_rst_core.*", "u_rst_apb.*", "u_apb._175_", "u_apb._177_", "u_apb._178_", "u_apb._182_",
          "u_engine.u_fft.stages[4].u_stage._1090_", "u_engine.u_fft.stages[4].u_stage._1103_",
          "u_engine.u_fft.stages[4].u_stage._1158_", "u_engine.u_fft.stages[4].u_stage._1250_",
          "u_predict.u_slots._2254_", "u_tap._0551_", "u_tap._0566_", "u_tap._0568_", "u_tap._0571_",
          "u_tap._0784_"]
reason = "the row's floorplan and abutment rest on release 1.0's outline, pins, power grid above M7, cell places and clock tree. The flush adds three registers and the mends of release 1.5 four (the tap's deferred open and the two flops that bring the APB reset onto clk), all new sinks on leaf nets of the released trees; the reset synchronizers' four flops change from set flops to plain ones in place; the gates listed go with the logic that the mends replace"

# Size of the ECO, bounded from the change's size (the derivation is in the run record of release 1.5's
# mends, Size)
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 480
