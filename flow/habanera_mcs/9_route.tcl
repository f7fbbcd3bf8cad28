source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
open_clocked_stage $::env(BUILD_DIR)/8_global_route.odb build/$partition/views/${partition}_%s.lib
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$detail_top_layer -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/9_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} { error "nets left unrouted" }

# DRC AND ANTENNAS
set drc [open $reports/9_route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
close $drc
puts "Router DRC markers: $markers"
set antennas [check_antennas -report_file $reports/9_antennas.txt]
set summary [open $reports/9_route_summary.txt w]
puts $summary "router DRC markers $markers"
puts $summary "antenna violations $antennas"
close $summary

write_stage 9_route

# PARASITICS
# For the ECO stage, which can't extract without dropping the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(BUILD_DIR)/9_route.spef
