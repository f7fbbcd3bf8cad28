source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/mcs_channel/settings.tcl
open_clocked_stage $::env(BUILD_DIR)/9_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow's routed slack and sign-off's may differ by some picoseconds, so the ECO aims above zero.
set eco_setup_margin 10

# Slew and capacitance that the routed wires still break are repaired to 15% below the limits.
set eco_slew_margin 15
set eco_cap_margin 15
# No new wires here. On this partition an ECO detailed route rips up every net, and in run 9 it
# stood at 3,767 markers after seven iterations and 2 h 25 min. What the swaps leave is reported.
set eco_reroute 0
source $::env(FLOW_DIR)/common/eco.tcl
