# Timing repair on the routed database. Sizing and new buffers only, with no pin swap, gate cloning
# or buffer removal, so that the nets to reroute are exactly those of new, resized or moved cells.
# The caller has opened the routed database with its corners and SDC, and sets eco_setup_margin.
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/markers.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc cell_states {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# ROUTED TIMING
# Extraction here would drop the router's patches, so the route stage's SPEF is read.
# The SDC is read again on these parasitics. It takes the register whose clock arrival is nearest
# the mean as the reference of the port budgets, and sign-off chooses it on the extracted
# parasitics. Chosen without them, the reference of run 14's top was 13 ps late, and the ECO
# repaired hold to +14.1 ps where sign-off found +1.2 ps. The SPEF is then read once more, since
# the SDC's port loads are timed wrongly until it is.
foreach corner {slow fast} { read_spef -corner $corner $build/9_route.spef }
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} { read_spef -corner $corner $build/9_route.spef }
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "routed setup WNS [format %.1f $setup_before] ps, hold WNS [format %.1f $hold_before] ps,\
    $slew_before slew and $cap_before capacitance violations"
set log [open $reports/9_eco_repair.txt w]
puts $log "before: setup WNS [format %.1f $setup_before] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.1f $hold_before] ps, slew violations $slew_before, capacitance violations $cap_before"

if {$setup_before >= $eco_setup_margin && $hold_before >= $hold_margin && $slew_before == 0 && $cap_before == 0} {
    puts $log "no repair needed"
    close $log
    write_stage 9_eco
    exit
}

# VT SWAP
# LVT cells on failing setup paths take their SLVT twins first. The twins have the same outline
# and pins, so no wire changes. A swapped cell on a path that then misses hold goes back.
proc path_cells {end} {
    set cells {}
    foreach pin [lrange [[$end path] pins] 1 end] {
        if {[$pin is_top_level_port] || [$pin port_name] in {CLK clk}} break
        lappend cells [sta::sta_to_db_inst [$pin instance]]
    }
    return $cells
}

proc swap_path_cells {setup_margin hold_floor} {
    set db [ord::get_db]
    set swapped {}
    for {set round 1} {$round <= 10} {incr round} {
        set count 0
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach inst [path_cells $end] {
                if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue
                set master [$db findMaster $twin]
                if {$master eq "NULL"} continue
                $inst swapMaster $master
                dict set swapped [$inst getName] $inst
                incr count
            }
        }
        puts "Vt swap round $round: $count cells, setup WNS [format %.1f [sta::worst_slack -max]] ps"
        if {$count == 0} break
    }

    set undone 0
    for {set round 1} {$round <= 10} {incr round} {
        set count 0
        foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_floor] {
            foreach inst [path_cells $end] {
                if {![dict exists $swapped [$inst getName]]} continue
                regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} twin
                $inst swapMaster [$db findMaster $twin]
                dict unset swapped [$inst getName]
                incr count
            }
        }
        incr undone $count
        if {$count == 0} break
    }
    return [list [dict size $swapped] $undone]
}

lassign [swap_path_cells $eco_setup_margin [expr {min($hold_margin, $hold_before)}]] swapped undone
set setup_swapped [sta::worst_slack -max]
set hold_swapped [sta::worst_slack -min]
puts $log "Vt swap: $swapped cells to SLVT, $undone undone for hold; setup WNS [format %.1f $setup_swapped] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f $hold_swapped] ps"

# SLEW VT SWAP
# The driver of a net over the slew limit takes its SLVT twin, which needs no new wire. A swap
# that leaves a path under the hold floor goes back.
proc slew_driver_swap {hold_floor} {
    set db [ord::get_db]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
        }
    }
    set swapped 0
    dict for {name inst} $drivers {
        if {![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue
        set low [$inst getMaster]
        $inst swapMaster [$db findMaster $twin]
        if {[sta::worst_slack -min] < $hold_floor} {
            $inst swapMaster $low
            continue
        }
        incr swapped
    }
    return [list [dict size $drivers] $swapped]
}

if {[sta::max_slew_violation_count] > 0} {
    lassign [slew_driver_swap [expr {min($hold_margin, [sta::worst_slack -min])}]] drivers swapped
    puts $log "slew Vt swap: $swapped of $drivers drivers to SLVT, [sta::max_slew_violation_count] slew violations left,\
        setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
}

# Sizing and buffering move cells and need new wires, so they run only while a miss is left. Slew
# and capacitance are repaired against the routed wires with a margin, because each new net is
# judged on an estimate until the next extraction. There is one pass: an extraction in this
# session drops the router's patches, and a second pass on top of it left run 10's database
# without them.
set setup_now [sta::worst_slack -max]
set hold_now [sta::worst_slack -min]
set slew_now [sta::max_slew_violation_count]
set cap_now [sta::max_capacitance_violation_count]
if {($setup_now < 0 || $hold_now < 0 || $slew_now > 0 || $cap_now > 0) && !$eco_reroute} {
    puts $log "left without repair, since this level's ECO reroutes nothing: setup WNS [format %.1f $setup_now] ps,\
        hold WNS [format %.1f $hold_now] ps, slew violations $slew_now, capacitance violations $cap_now"
} elseif {$setup_now < 0 || $hold_now < 0 || $slew_now > 0 || $cap_now > 0} {
    # REPAIR
    set pins_before [net_pins $block]
    set cells_before [cell_states $block]
    unset_dont_use [get_lib_cells */$slvt_cells]
    set_dont_use $dont_use
    set_opt_config -limit_sizing_leakage 8
    global_route -start_incremental
    repair_design_with_test_pins 0 $eco_slew_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    limit_slvt_share $slvt_share_limit

    # LEGALIZE
    # Cells that kept their master and place are locked, so only new and resized cells move.
    set unlocked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    # REROUTE
    set cells_after [cell_states $block]
    set changed_cells 0
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
    }

    # A new neighbour can leave an untouched cell's pin without an access point (DRT-1231), so the
    # signal nets of cells beside a changed one are rerouted too. Clock nets keep their wires.
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set reach [expr {round(1.0 * [$block getDefUnits])}]
    set neighbours 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach other [dict get $rows [$box yMin]] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
            incr neighbours
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                dict set touched [$net getName] 1
            }
        }
    }
    puts $log "neighbouring cells $neighbours"
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts $log "changed cells $changed_cells, rerouted nets $rerouted"
    global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt -verbose

    # A level that sets eco_reroute_all routes every net again in detail, on the guides that the
    # global router keeps. Run 17's top, which kept the wires of untouched nets around 596 new hold
    # buffers, ended its 64 router iterations at 1,937 markers, a count it had reached at the
    # fourth: shorts and spacing against wires that the router kept.
    if {[info exists eco_reroute_all] && $eco_reroute_all} {
        set destroyed 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
        }
        puts $log "every net rerouted in detail: $destroyed wires removed"
    }

    # A pin left without an access point stops the router. The nets of its cell are then rerouted too,
    # found from the stage's log, and the router runs again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $reports/9_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]} break
        set stage_log [open $build/logs/9_eco.log]
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $stage_log]]
        close $stage_log
        if {$attempt >= 3 || ![string match *DRT-1231* $message] || $pins eq ""} { error $message }
        # The router prints the name as the database holds it, brackets escaped as in
        # g_port\[3\].u_ingress.ready_q; a name without escapes is tried after it.
        foreach {line cell} $pins {
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $cell]] }
            if {$inst eq "NULL"} { error "$message, and the log names no known cell: $cell" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            puts $log "no access point on $cell: its nets rerouted"
        }
    }
    if {![design_is_routed]} { error "nets left unrouted after the ECO" }
    require_no_markers $reports/9_eco_drc.rpt 9_eco
}

# RESULT
# The database is written before the extraction, which would drop the router's patches.
write_stage 9_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/9_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build/9_eco.spef }
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} { read_spef -corner $corner $build/9_eco.spef }
puts $log "after: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps, slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
close $log
report_clocked 9_eco spef
