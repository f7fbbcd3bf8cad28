source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/gate.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
open_stage $::env(BUILD_DIR)/4_pdn.odb build/$partition/views/${partition}_slow.lib
source $::env(FLOW_DIR)/habanera_mcs/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SYNCHRONIZER FIRST STAGES
# Synthesis lists every synchronizer flop. A first stage is one whose input does not come from
# another listed flop, directly or through the inverter that the flop's QN output needs.
proc driving_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set listed {}
set names [open $::env(BUILD_DIR)/1_synth.sync.txt]
foreach line [split [read $names] \n] {
    if {![regexp {^[^/]+/\\?(\S+)$} [string trim $line] -> name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "synchronizer flop $name not in the netlist" }
    lappend listed $inst
}
close $names
set first_stages {}
foreach inst $listed {
    set driver [driving_inst [[$inst findITerm D] getNet]]
    if {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
        set driver [driving_inst [[$driver findITerm A] getNet]]
    }
    if {$driver ni $listed} { lappend first_stages [$inst getName] }
}
puts "[llength $listed] synchronizer flops, [llength $first_stages] first stages"

# SCAN CHAINS
# The top's own flops only, mclk and pclk apart. Each clock's flops are split by x.
set domains {}
foreach inst [scan_flops] { dict lappend domains [clock_port $inst] $inst }
foreach {clock bits} [list mclk $mclk_chains pclk $pclk_chains] {
    foreach chain [split_chains [dict get $domains $clock] [llength $bits]] bit $bits {
        set length [stitch_chain [order_by_location $chain $scan_band] "scan_in\[$bit\]" "scan_out\[$bit\]" $first_stages]
        puts "Chain $bit on $clock: $length flops"

        # The interface holds scan_out low outside test mode, as the RTL's clamp does for the
        # partitions' chains.
        gate_output "scan_out\[$bit\]" test_mode AND2x2_ASAP7_75t_L
    }
}
if {[llength [dict keys $domains]] != 2} { error "flops on clocks [dict keys $domains], expected mclk and pclk" }

# GATE
# Buffers from timing-driven placement join the supply nets first.
global_connect
check_flow_gate $first_stages

write_stage 5_global_place
