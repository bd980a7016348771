# Foshan-ADP hard macro, denser derivative: the specification's limits, with the outline drawn from 70%
# starting utilization in place of 53%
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
fakeram7_256x256 = 4.0
fakeram_256x128 = 2.5
fakeram7_256x32 = 1.0
fakeregfile_32x46 = 1.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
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

# Chain ports face an abutted copy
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

# Scan capture at 100 MHz (scan_mode high, scan_en low); the derivative signs it off with func and shift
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

# 32 users in 250 us at 941 ps
[[goal]]
figure = "bench_user_cycles"
max = 8300

# Outline of the derivative: 70% starting utilization, 1.5 times as tall as wide, width a whole number of
# 1.728 um; by the method that gave release 1.0's outline this is 80 x 1.728 = 138.24 um by 768 rows of
# 0.270 um = 207.36 um, 28,666 um^2
[[goal]]
figure = "die_area_um2"
max = 28700
