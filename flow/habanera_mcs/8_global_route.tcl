source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
source $::env(FLOW_DIR)/habanera_mcs/isolation.tcl
open_clocked_stage $::env(BUILD_DIR)/7_cts.odb build/$partition/views/${partition}_%s.lib
source $::env(FLOW_DIR)/habanera_mcs/rc.tcl
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports
keep_isolation_inputs

# LAYERS
# Signals stay on M2 to M7. M8 and M9 carry the grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment $grid_layer 1.0

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow.
global_route -congestion_iterations 50 -congestion_report_file $reports/8_congestion.rpt -verbose

# HOLD INTO PARTITIONS
# The repairs below see more hold uncertainty at the partitions' clock pins than the SDC gives
# (partition_pin_hold_extra in settings.tcl), which is set back before the stage's report.
set partition_clock_pins [get_pins u_chan_*/clk]
set sdc_text [read [set sdc_channel [open $::env(SDC_FILE)]]]
close $sdc_channel
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_pins u_chan_\*/clk\]} $sdc_text -> partition_pin_hold]} {
    error "no hold uncertainty for the partitions' clock pins in $::env(SDC_FILE)"
}
set_clock_uncertainty -hold [expr {$partition_pin_hold + $partition_pin_hold_extra}] $partition_clock_pins

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance first with a margin below the limits, on the routed lengths.
estimate_parasitics -global_routing
repair_design_with_test_pins 0 $repair_slew_margin $repair_cap_margin
repair_timing_corners $hold_margin $route_setup_margin $repair_slew_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt -verbose

# HOLD ON THE REROUTED NETS
# The incremental route also gives new routes to nets that no repair touched. In run 17 it took
# the port net of l2_3_req_data[55], with no cell moved, from 25.5 to 17.7 fF, and its path from
# +39.6 ps, as hold repair had judged it, to -12.9 ps at FF. Hold is repaired once more on the
# new routes, which in run 17 moved no setup path.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_hold.rpt -verbose
check_placement -verbose
global_connect
check_isolation_inputs
set_clock_uncertainty -hold $partition_pin_hold $partition_clock_pins

# ANTENNAS
# The kit has no antenna rules, so the check finds nothing. It has no diode cell either, so a
# violation would stop here rather than be repaired.
set antennas [check_antennas -report_file $reports/8_antennas.txt]
if {$antennas > 0} { error "$antennas antenna violations and no diode cell to repair them" }

report_clocked 8_global_route global_routing
write_stage 8_global_route
