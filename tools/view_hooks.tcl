# Commands of laypnr that flow/views.tcl uses for the current layout's models (VIEW_HOOKS in tools.mk)

# laypnr's timer takes the inputs of a gate that carry one signal as switching together by default
# (set_joint_inputs 1); sta and sign-off time each input alone. At an AO32x1 of the APB write decode with
# two inputs on one net that put the models up to 15 ps tighter than flat timing on hold, and 7 ps on setup.
proc time_inputs_alone {} {
    set_joint_inputs 0
}
