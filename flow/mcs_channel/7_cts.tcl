source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/scan_order.tcl
source $::env(FLOW_DIR)/mcs_channel/settings.tcl

# READ
# SLVT cells are read for timing repair and kept out of the tree.
define_corners slow fast
foreach corner {slow fast} { read_libraries $corner {LVT SLVT} }
read_db $::env(BUILD_DIR)/6_place.odb
read_lef $slvt_lef
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_dont_use [get_lib_cells */$slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# Their clock pins leave the clock net here and join the register tree once it is built.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]
foreach sram $srams {
    foreach pin $sram_clock_pins { [$sram findITerm $pin] disconnect }
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
# Larger and tighter clusters put more scan-chain neighbours on one leaf buffer. On run 7's placed
# database they left 1,781 hold buffers and 413 clock cells after the tree, against 2,046 and 942.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -sink_clustering_enable \
    -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside the leaf buffer nearest its clock pins, driven
# from the same net, so that it is clocked at the level of the flops. Leaves behind a clock gate
# are not candidates.
proc register_leaves {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
            # The tree's dummy loads are buffers with no output net.
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            foreach {leaf driver} [register_leaves $output] { dict set leaves $leaf $driver }
        } elseif {[string match SDFH* $name]} {
            incr flops
        }
    }
    if {$flops} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set leaves $net [$iterm getInst] }
        }
    }
    return $leaves
}

set leaves [register_leaves [[$block findBTerm $clock_pin] getNet]]
puts "[dict size $leaves] ungated leaf nets in the register tree"
set index 0
foreach sram $srams {
    set pin_box [[$sram findITerm [lindex $sram_clock_pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    dict for {leaf driver} $leaves {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $driver] }
    }
    set driver [lindex $nearest 1]
    set parent [[$driver findITerm A] getNet]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $sram_clock_pins { [$sram findITerm $pin] connect $net }

    # In front of the pins, which face the logic.
    set inward [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $inward * round(4.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "[$sram getName] clocked by [$buffer getName] beside leaf buffer [$driver getName],\
        [format %.1f [expr {[lindex $nearest 0] / double($dbu)}]] um from its pins"
    incr index
}
global_connect
detailed_placement

# SCAN CHAINS BY LEAF
# The chains of global placement follow location alone, and about half of their hops crossed from
# one leaf buffer to another, where the skew between leaves came back as hold buffers on the shift
# path. With the tree built, each chain is stitched again one leaf group after another.
set flops [scan_flops]
foreach inst $flops {
    if {[clock_port $inst] ne $clock_pin} { error "[$inst getName] is clocked from [clock_port $inst], not $clock_pin" }
}
set leaf_band 10.0                      ;# um, about half the cluster diameter
set released {}
set index 0
foreach chain [split_leaf_chains [leaf_groups $flops] $scan_chains] {
    set chain [order_by_leaf $chain $leaf_band]
    lappend released {*}[restitch_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"]
    puts "Chain $index: [llength $chain] flops on [dict size [leaf_groups $chain]] leaf nets"
    incr index
}
puts "Removed [remove_unloaded [lsort -unique $released]] buffers left without a load"

# TIMING REPAIR
# The SDC is read again with the tree built, so that port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "Before repair at $corner: setup WNS [sta::worst_slack -corner $corner -max] ps,\
        hold WNS [sta::worst_slack -corner $corner -min] ps"
}
repair_timing_corners $hold_margin 0 $repair_slew_margin $repair_cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_clocked 7_cts placement
write_stage 7_cts
