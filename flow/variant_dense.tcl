# Denser derivative (release 1.3): the settings that differ from the released macro's

# Floorplan
# Outline from 70% utilization of the patched scan netlist, by the method of the released outline
# (Foshan-ADP plan, Denser derivative)
set fp_die {138.240 207.360}
set fp_utilization 0.70
# The middle band between the memory rows is 35 um high; the chain pins take 32.3 um of it
set fp_band_min 33
# The south band's middle is 32.5 um wide: the delay line goes beside G2
set fp_delay_line_place bank

# Pins
# The APB pins stand closer on the north edge, so that they stay between the state memories
set pin_north_pitch 0.384

# Global placement
set gp_density 0.62

# Repair
# Utilization counts the memories, which take 42% of this core
set repair_max_utilization 85

# Routed repair and the ECO
# The twiddles of FFT stage 3 that tie cells hold constant drive up to 20 pins each, and sign-off read up to
# 337 ps of slew on them at SS, over the 320 ps limit. Every gate of a constant net with 12 loads or more drives
# twice as strongly.
set eco_constant_loads 12
