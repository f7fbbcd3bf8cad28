# Arrival of mclk at every sink of the top's final database, by class of sink, at SS with the final
# SPEF: spine registers, registers on hub port paths, and partition clock pins, with the partition's
# own insertion from its slow view. Prints one line per class and exits 1 when a class is empty.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
set build $::env(BUILD_DIR)
open_clocked_stage $build/10_final.odb build/$partition/views/${partition}_%s.lib
foreach corner {slow fast} { read_spef -corner $corner $build/10_final.spef }
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} { read_spef -corner $corner $build/10_final.spef }
set_propagated_clock [all_clocks]

# PORT REGISTERS
set port_registers {}
set hub_inputs [get_ports {l2_*_req_valid l2_*_req_data* ch*_credit}]
set hub_outputs [get_ports {l2_*_req_ready ch*_cmd*}]
foreach pin [all_fanout -from $hub_inputs -endpoints_only -flat] {
    dict set port_registers [get_name [get_property $pin instance]] 1
}
foreach pin [all_fanin -to $hub_outputs -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} { dict set port_registers [get_name [get_property $pin instance]] 1 }
}

# SINKS
set dbu [[ord::get_db_block] getDefUnits]
set classes {spine {} port {} partition_pin {}}
foreach pin [get_pins -hierarchical */CLK] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] mclk] < 0} continue
    set inst [get_property $pin instance]
    set cell [get_property [get_property $inst cell] name]
    if {![get_property [get_property $inst cell] is_sequential] || [string match ICG* $cell]} continue
    set name [get_name $inst]
    set arrival [get_property $pin arrival_max_rise]
    set class [expr {[dict exists $port_registers $name] ? "port" : "spine"}]
    dict lappend classes $class [list $arrival $name]
}
foreach pin [get_pins u_chan_*/clk] {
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
