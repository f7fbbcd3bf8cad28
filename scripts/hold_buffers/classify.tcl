source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set stage $::env(STAGE)

# NAMES OF THE EARLIER STAGE
set earlier [odb::dbDatabase_create]
odb::read_db $earlier $::env(BEFORE)
set known {}
foreach inst [[[$earlier getChip] getBlock] getInsts] { dict set known [$inst getName] 1 }
odb::dbDatabase_destroy $earlier

# TIMING
open_clocked_stage $::env(ODB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$::env(EDIT) ne ""} { source $::env(EDIT) }
if {$::env(SPEF) ne ""} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
    set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# HOLD BUFFERS OF THIS STAGE
# The resizer names the buffers of its hold repair hold1, hold2 and so on.
set buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]] || [dict exists $known [$inst getName]]} continue
    lappend buffers $inst
}

proc find_scan_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { set port [$::block findBTerm [string map {[ \\[ ] \\]} $name]] }
    if {$port eq "NULL"} { error "no port $name" }
    return $port
}

proc pin_role {pin} {
    if {[$pin is_top_level_port]} { return port }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} { return sram }
    if {[string match SDFH* [$master getName]]} {
        if {[$pin port_name] in {SI SE}} { return scan }
        return register
    }
    if {[string match ICG* [$master getName]]} { return clock_gate }
    return other
}

proc same_clock_net {from to} {
    set launch [sta::sta_to_db_inst [$from instance]]
    set capture [sta::sta_to_db_inst [$to instance]]
    expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}
}

# CLASSES
# Each buffer is charged to the endpoint of the worst hold path through its output.
set classes {scan_shift register_to_register sram port other}
set counts [dict create {*}[concat {*}[lmap class $classes { list $class 0 }]]]
set unclassified {}
set within_leaf 0
set listing [open $::env(OUT).txt w]
puts $listing [format "%-10s %-22s %8s %-60s %s" buffer class slack_ps startpoint endpoint]
foreach inst $buffers {
    set output [get_pins -quiet [$inst getName]/Y]
    set ends {}
    if {$output ne ""} {
        set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        lappend unclassified [$inst getName]
        continue
    }
    set path_end [lindex $ends 0]
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [pin_role $start_pin]
    set end [pin_role $end_pin]
    if {$end eq "scan"} {
        set class scan_shift
        if {$start eq "register" && [same_clock_net $start_pin $end_pin]} { incr within_leaf }
    } elseif {"sram" in [list $start $end]} {
        set class sram
    } elseif {"port" in [list $start $end]} {
        set class port
    } elseif {$start eq "register" && $end in {register clock_gate}} {
        set class register_to_register
    } else {
        set class other
    }
    dict incr counts $class
    puts $listing [format "%-10s %-22s %8.1f %-60s %s" [$inst getName] $class [get_property $path_end slack] \
        [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $listing

# CHAIN HOPS
# From each flop the chain runs through buffers and inverters only to the next SI pin. A hop
# whose two flops sit on different clock nets sees the skew between two leaves.
proc next_on_chain {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend next $output }
            }
        }
        set nets $next
    }
    return {}
}

set hop_lines {}
set broken {}
set limit [llength [$block getInsts]]
for {set index 0} {$index < $scan_chains} {incr index} {
    set flops 0
    set crossing 0
    lassign [next_on_chain [[find_scan_port "scan_in\[$index\]"] getNet]] kind next
    while {$kind eq "flop" && $flops <= $limit} {
        incr flops
        if {$flops > 1 && [[$flop findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} { incr crossing }
        set flop $next
        lassign [next_on_chain [[$flop findITerm QN] getNet]] kind next
    }
    if {$kind ne "port" || [string map {\\ {}} $next] ne "scan_out\[$index\]"} {
        lappend broken "chain $index stops after $flops flops"
    }
    lappend hop_lines "chain $index: $flops flops, $crossing of [expr {$flops - 1}] hops between two clock nets"
}

# SUMMARY
set summary [open $::env(OUT).summary w]
puts $summary "stage $stage, [llength $buffers] hold buffers new since [file tail $::env(BEFORE)], $parasitics"
foreach class $classes { puts $summary [format "%-22s %6d" $class [dict get $counts $class]] }
puts $summary [format "%-22s %6d" "  within one clock net" $within_leaf]
puts $summary [format "%-22s %6d" unclassified [llength $unclassified]]
foreach line $hop_lines { puts $summary $line }
close $summary
if {[llength $unclassified] > 0} {
    puts "hold_buffers FAIL: [llength $unclassified] hold buffers of $stage lie on no timed path, for example\
        [lrange $unclassified 0 4]"
    exit 1
}
if {[llength $broken] > 0} {
    puts "hold_buffers FAIL: [join $broken {, }] in $stage"
    exit 1
}
