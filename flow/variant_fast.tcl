# Faster speed grade (release 1.4): the settings that differ from the released macro's

# Clock
# The core clock at 1.2 GHz; constraints/func.sdc reads it
set clk_period_ps 833

# Synthesis
# High effort for the missed clock. Modules under 1,000 two-input gates lose their borders, so that the twiddle
# table of FFT stage 3 folds its constant index. SLVT is left to repair.
set synth_effort high
set synth_keep_min_size 1000
set synth_dont_use {*_ASAP7_75t_SL}
