# Arrival of mclk at every sink of one of the top's databases, by class of sink, at SS: spine
# registers, registers on hub port paths, and partition clock pins, whose own insertion the
# partition's slow view adds in its arcs. STAGE names the database (default 10_final, read with
# its SPEF; an earlier stage is read with the global router's estimate). EDIT names a Tcl file
# that edits the database in memory (the broken cases under tests/cases). Prints one line per class
# and exits 1 when a class is empty.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]
open_clocked_stage $build/$stage.odb build/$partition/views/${partition}_%s.lib
if {$stage eq "10_final"} {
    foreach corner {slow fast} { read_spef -corner $corner $build/10_final.spef }
    read_sdc $::env(SDC_FILE)
    foreach corner {slow fast} { read_spef -corner $corner $build/10_final.spef }
} else {
    source $::env(FLOW_DIR)/habanera_mcs/rc.tcl
    estimate_parasitics -global_routing
}
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
set_propagated_clock [all_clocks]

# PORT REGISTERS
set port_registers {}
set hub_inputs [get_ports {l2_*_req_valid l2_*_req_data* ch*_credit}]
set hub_outputs [get_ports {l2_*_req_ready ch*_cmd*}]
foreach path [find_timing_paths -from $hub_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_name [get_cells -of_objects [$path pin]]] 1
}
foreach path [find_timing_paths -to $hub_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "input"} { dict set port_registers [get_name [get_cells -of_objects $start]] 1 }
}

# SINKS
set dbu [[ord::get_db_block] getDefUnits]
set classes {spine {} port {} partition_pin {}}
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [lsearch -exact [get_name $clocks] mclk] < 0} continue
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set name [get_name $inst]
    set arrival [get_property $pin arrival_max_rise]
    set class [expr {[dict exists $port_registers $name] ? "port" : "spine"}]
    dict lappend classes $class [list $arrival $name]
}
foreach pin [get_pins u_chan_*/clk] {
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [lsearch -exact [get_name $clocks] mclk] < 0} continue
    dict lappend classes partition_pin [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

puts [format "%-14s %6s %8s %8s %8s  %s" class sinks least median most "latest sink"]
dict for {class sinks} $classes {
    if {[llength $sinks] == 0} {
        puts "no sink in class $class"
        exit 1
    }
    set sorted [lsort -real -index 0 $sinks]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
    puts [format "%-14s %6d %8.1f %8.1f %8.1f  %s" $class [llength $sinks] [lindex $sorted 0 0] $median \
        [lindex $sorted end 0] [lindex $sorted end 1]]
}
