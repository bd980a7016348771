# Faster speed grade (release 1.4): the settings that differ from the released macro's

# Clock
# The core clock at 1.2 GHz; constraints/func.sdc reads it
set clk_period_ps 833

# Synthesis
# High effort for the missed clock. SLVT is left to repair.
set synth_effort high
# The twiddle table is flattened into every FFT stage. Kept as a module, it was built once for its four places,
# so stage 3's constant index did not fold and left a full table held by tie cells.
set synth_flattened_names {u_engine/u_fft/stages[3].u_stage/constant.u_twiddle.table}
set synth_dont_use {*_ASAP7_75t_SL}

# Repair
# Hold at the chain and scan inputs gets 20 ps more in the flow (constraints/func.sdc): the first layout met
# them by 8 ps in the flow and missed them by up to 9 ps at sign-off, at FF
set flow_input_hold_margin 20
