source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
source $::env(FLOW_DIR)/habanera_mcs/isolation.tcl
open_clocked_stage $::env(BUILD_DIR)/9_route.odb build/$partition/views/${partition}_%s.lib
source $::env(FLOW_DIR)/habanera_mcs/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment $grid_layer 1.0
keep_isolation_inputs

# The common ECO script routes with the global router's layers, and the top's detailed router
# stops below the grid layer.
rename detailed_route detailed_route_stock
proc detailed_route {args} {
    set_routing_layers -signal [lindex [split $::signal_layers -] 0]-$::detail_top_layer -clock $::clock_layers
    detailed_route_stock {*}$args
}

# The flow's routed slack and sign-off's may differ by some picoseconds, so the ECO aims above zero.
set eco_setup_margin 10

# Slew and capacitance that the routed wires still break are repaired to 15% below the limits.
set eco_slew_margin 15
set eco_cap_margin 15
set eco_reroute 1
# The detailed router takes every net again after a repair, not only the touched ones and their
# neighbours (flow/common/eco.tcl, section REROUTE).
set eco_reroute_all 1
source $::env(FLOW_DIR)/common/eco.tcl
check_isolation_inputs
