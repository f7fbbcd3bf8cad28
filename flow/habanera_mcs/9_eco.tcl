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

# INPUT PORT BUFFERS
# The L2 data pins lie up to 200 um from their first cell, and the slew of such a wire moves with
# its layers: l2_0_req_data[52] read 266 ps on the routed wires and 344 ps after the ECO had
# rerouted every net, over the 320 ps limit. Each input net whose routed slew passes 200 ps gets a
# strong buffer at its pin before the ECO judges the design, which reads the route stage's
# parasitics and so misses the new nets.
set port_slew_floor 200.0
set port_buffer BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $::env(BUILD_DIR)/9_route.spef }
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "input port [$bterm getName]: load pin $name not found in the timer" }
        if {[get_property $pin slew_max] > $port_slew_floor} {
            lappend port_nets $net
            break
        }
    }
}

set core [$block getCoreArea]
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
global_route -start_incremental
set port_buffers {}
foreach net $port_nets {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer_[llength $port_buffers] -net_name port_buffer_[llength $port_buffers]_net]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend port_buffers [$inst getName]
}

# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental

# The ECO may find nothing to repair and keep the wires, so the new nets are routed here. The
# cells are found again by name afterwards, because a handle taken before routing read as a net
# after it.
if {[llength $port_buffers] > 0} {
    source $::env(FLOW_DIR)/common/markers.tcl
    detailed_route -output_drc $::env(BUILD_DIR)/reports/9_eco_port_drc.rpt -droute_end_iter $route_iterations -verbose 1
    require_no_markers $::env(BUILD_DIR)/reports/9_eco_port_drc.rpt 9_eco
}
set block [ord::get_db_block]
set port_log [open $::env(BUILD_DIR)/reports/9_eco_port_buffers.txt w]
puts $port_log "[llength $port_buffers] input nets above $port_slew_floor ps buffered with $port_buffer"
foreach name $port_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "input port buffer $name is missing after routing" }
    set far 0
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] bx by
    foreach iterm [$output getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
    }
    puts $port_log "[[[$inst findITerm A] getNet] getName] [$inst getName] at [expr {$bx / 1000.0}] [expr {$by / 1000.0}] um,\
        farthest load [expr {$far / 1000.0}] um"
}
close $port_log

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
