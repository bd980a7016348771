# Options that laypnr adds to OpenROAD's commands, by command. flow/lib.tcl sources this file when
# LAYOUT_HOOKS names it (tools.mk), and each stage appends [tool_options_for COMMAND] to the command.

set tool_options {
    global_placement {-random_seed 1}
    clock_tree_synthesis {-max_skew 25}
}
