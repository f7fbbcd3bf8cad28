# Electrical, setup and then hold repair at every loaded corner, with SLVT cells allowed. The SLVT
# share is then brought back under its limit. The caller legalizes. The slew and capacitance
# margins are those of the stage's own electrical repair, so that a net that an earlier round of
# moves and legalization has lengthened is judged against the same margin and not the bare limit.
proc repair_timing_corners {hold_margin {setup_margin 0} {slew_margin 0} {cap_margin 0}} {
    global dont_use slvt_cells slvt_share_limit
    unset_dont_use [get_lib_cells */$slvt_cells]
    set_dont_use $dont_use

    # An SLVT cell leaks 6.4 times its LVT twin, and the default limit of 4 would bar it.
    set_opt_config -limit_sizing_leakage 8

    repair_design_with_test_pins 0 $slew_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    limit_slvt_share $slvt_share_limit
}

# Swaps SLVT cells back to their LVT twins, those with the most setup slack first, until at most
# limit of the cells are SLVT. Returns the SLVT count.
proc limit_slvt_share {limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells 0
    set slvt {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match $::slvt_cells [$master getName]]} { lappend slvt $inst }
    }
    set allowed [expr {int(floor($limit * $cells))}]
    set excess [expr {[llength $slvt] - $allowed}]
    puts "SLVT [llength $slvt] of $cells cells, [expr {max(0, $excess)}] over the limit of $allowed"
    if {$excess <= 0} { return [llength $slvt] }

    set ranked {}
    foreach inst $slvt {
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
        }
        lappend ranked [list $inst $slack]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        if {$swapped >= $excess} break
        set inst [lindex $entry 0]
        regsub {_SL$} [[$inst getMaster] getName] {_L} twin
        set master [$db findMaster $twin]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
    }
    puts "Swapped $swapped SLVT cells back to LVT"
    return [expr {[llength $slvt] - $swapped}]
}

# Electrical repair with the test pins' case analysis lifted. Held constant, they would be left as
# single unbuffered nets to every scan flop, whose slew sign-off still judges.
# Margins are percentages below the slew and capacitance limits.
proc repair_design_with_test_pins {{buffer_inputs 0} {slew_margin 0} {cap_margin 0}} {
    set held [get_ports -quiet {scan_en test_mode}]
    if {$held ne ""} { unset_case_analysis $held }
    if {$buffer_inputs} { buffer_ports }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {$held ne ""} { set_case_analysis 0 $held }
}
