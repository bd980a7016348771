# Commands of laypnr that the flush ECO's stage uses (flow/eco_function.tcl sources this file when
# ECO_HOOKS names it, in tools.mk).

# laypnr's update_netlist changes the layout's netlist until every register, macro and port gets the
# signals of the given netlist. It pairs registers by name, keeps the cells that still serve, proves the
# other nets equal, and gives new cells a place near their pins that is not yet legal.
proc eco_take_netlist {netlist} {
    update_netlist $netlist
}
