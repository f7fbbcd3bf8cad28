# Latest mclk arrival behind the partition's clock port at one corner (CORNER: slow or fast), read
# from its final database and SPEF as its timing views are written: one corner in the session, the
# partition's SDC without the clock port's driver, and 17.2 ps of transition at the port. It prints
# one line for every register and SRAM clock pin, one for the registers that capture from an
# input, and one for those that launch to an output, and exits 1 when a class is empty. These are
# the trees that the partition's views leave underated, and that the top's SDC covers with clock
# uncertainty at the partitions' clock pins. EDIT names a Tcl file that edits the database in
# memory (the broken cases under tests/cases).
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/mcs_channel/settings.tcl
set corner $::env(CORNER)
define_corners $corner
read_libraries $corner {LVT SLVT}
read_db $::env(BUILD_DIR)/10_final.odb
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
set ::views_without_clock_driver 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
read_spef -corner $corner $::env(BUILD_DIR)/10_final.spef
set_propagated_clock [all_clocks]
set_input_transition 17.2 [get_ports clk]

# The clock pins of the instances that own the given pins, with their arrival.
proc clock_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {![regexp {/(CLK|clk)$} [get_full_name $other]] || [get_property $other clocks] eq ""} continue
            set arrival [get_property $other arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
            dict set arrivals [get_full_name $other] $arrival
        }
    }
    return $arrivals
}

set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
set capturing {}
foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    lappend capturing [$path pin]
}
set launching {}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "input"} { lappend launching $start }
}

set failed 0
foreach {class arrivals} [list all [clock_arrivals [all_registers -clock_pins]] \
        from_inputs [clock_arrivals $capturing] to_outputs [clock_arrivals $launching]] {
    if {[dict size $arrivals] == 0} {
        puts "partition_tree FAIL: $corner: no clocked pin in class $class"
        set failed 1
        continue
    }
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    puts [format "partition_tree %s %-12s %5d clock pins, least %6.1f ps, most %6.1f ps (%s)" $corner $class \
        [dict size $arrivals] [lindex $sorted 1] [lindex $sorted end] [lindex $sorted end-1]]
}
exit $failed
