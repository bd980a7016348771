# Foshan-ADP hard macro, faster speed grade: the specification's limits with the core clock at 1.2 GHz (833 ps)
# in place of 1.0625 GHz, in the outline fixed at RTL freeze; the memories' power scales with the clock
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power.macro_mw]
# 4, 2.5 and 1 mW at 941 ps, times 941/833 = 1.13, rounded up
fakeram7_256x256 = 4.52
fakeram_256x128 = 2.83
fakeram7_256x32 = 1.13
fakeregfile_32x46 = 1.13

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Chain ports face an abutted copy; its pin-to-register and register-to-pin delays do not shrink with the
# clock, so the budgets stay 330 ps
[[timing.port]]
name = ["est_*", "pred_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift at 100 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan capture at 100 MHz (scan_mode high, scan_en low); the speed grade signs it off with func and shift
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# 32 users in 221 us at 833 ps
[[goal]]
figure = "bench_user_cycles"
max = 8300

# Outline fixed at RTL freeze: 158.976 x 238.410 um, 1.5 times as tall as wide, from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 37902
