set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
set lines {}
set problems {}
file mkdir $out
source flow/common/platform.tcl
source flow/common/report.tcl
source scripts/common/liberty.tcl

proc note {line} {
    lappend ::lines "$::level $line"
    puts "$::level $line"
}

# A problem is a figure that could not be read or a target that is missed.
proc problem {line} {
    lappend ::problems $line
    note $line
}

proc percent {part whole} { format %.1f [expr {100.0 * $part / $whole}] }

# DATABASE AND TIMING VIEWS
define_corners $corner
foreach library [timing_libraries $corner $out/liberty] { read_liberty -corner $corner $library }
if {$level eq "habanera_mcs"} { read_liberty -corner $corner $::env(PARTITION_VIEW) }
read_db $::env(ODB)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PLACED CELLS, SLVT SHARE AND UTILIZATION
# Counted as the flow's reports count them, without taps, fill and macros. The plan's counts are
# estimates, so they carry no verdict.
if {$corner eq "slow"} {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { incr unplaced }
    }
    if {$unplaced} { problem "unplaced instances $unplaced, so the counts are not of a placed level" }
    set planned [dict get {mcs_channel 35526 habanera_mcs 13689} $level]
    set counts [cell_summary]
    dict with counts {
        set deviation [expr {100.0 * ($cells - $planned) / $planned}]
        note "placed cells $cells, [format %+.1f $deviation]% from the planned $planned"
        set share [percent $slvt $cells]
        if {$share <= 32.0} {
            note "SLVT cells $slvt, $share% of cells against at most 32%: met"
        } else {
            problem "SLVT cells $slvt, $share% of cells against at most 32%: missed"
        }
        note "core utilization [format %.1f $core_utilization]% (cells, taps and macros), rows [format %.1f $row_utilization]% (cells)"
    }
    set cell_file [open $out/$level.cells w]
    puts $cell_file [dict get $counts cells]
    close $cell_file
}

# CLOCKS
# Insertion delay and skew at the registers, from propagated clocks and the final SPEF. At the top
# the partition's timing view adds the latency inside each partition.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 1]
    set rising [lindex [split [string map {"rise -> rise" \x00 "fall -> fall" \x00} $text] \x00] 1]
    if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $rising -> low high]
        && [regexp -line {^\s*(-?[\d.]+) skew$} $rising -> skew]} {
        note "clock $clock at $corner: insertion delay $low to $high ps, skew $skew ps"
    } else {
        problem "clock $clock at $corner: latency report not understood"
        puts $text
    }
}

# PARTITION PINS
# Names and widths are those of the interface specification's partition ports. The order west to
# east is that of the specification's pin plan, in the partition's own frame with its pins on the
# south edge.
if {$level eq "mcs_channel" && $corner eq "slow"} {
    set die [$block getDieArea]
    set pins {}
    set off_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [string map {\\ {}} [$bterm getName]]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMin] != [$die yMin]} { lappend off_edge $name }
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
    set count [llength $pins]
    if {[llength $off_edge]} {
        problem "signal pins off the south edge [llength $off_edge] of $count, [lrange $off_edge 0 4]"
    } else {
        note "signal pins on the south edge $count of $count, 249 planned"
    }

    set widths {
        clk 1 rst_n 1 req_valid 1 req_data 37 req_credit 1 rd_credit 1 cmd 44 sr_req 1 idle 1 self_refresh 1
        scan_en 1 scan_in 4 scan_out 4
    }
    set found {}
    foreach pin $pins {
        regexp {^([^\[]+)} [lindex $pin 1] -> base
        dict incr found $base
    }
    set wrong {}
    dict for {base width} $widths {
        set have [expr {[dict exists $found $base] ? [dict get $found $base] : 0}]
        if {$have != $width} { lappend wrong "$base $have bits" }
    }
    set extra [lmap base [dict keys $found] {
        if {[dict exists $widths $base] || [string match cfg_* $base]} continue
        set base
    }]
    if {[llength $wrong] || [llength $extra]} {
        problem "partition ports differ from the interface specification, [concat $wrong $extra]"
    } else {
        note "partition ports as in the interface specification, with [llength [lsearch -all [dict keys $found] cfg_*]] cfg_ fields"
    }

    # Each pin's group in the planned order, and each bus in ascending bit order.
    set groups {request {req_valid req_data} credits {req_credit rd_credit} command {cmd} configuration {cfg_*}
        scan {scan_en scan_in scan_out}}
    set sequence {}
    set descending {}
    set last_bit {}
    foreach pin [lsort -integer -index 0 $pins] {
        set name [lindex $pin 1]
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        if {$bit ne ""} {
            if {[dict exists $last_bit $base] && $bit < [dict get $last_bit $base]} { lappend descending $name }
            dict set last_bit $base $bit
        }
        foreach {group patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $base]} {
                    if {[lindex $sequence end] ne $group} { lappend sequence $group }
                }
            }
        }
    }
    set plan [dict keys $groups]
    set order "pin order west to east [join $sequence {, }], [llength $descending] bus bits descending"
    if {$sequence eq $plan && ![llength $descending]} {
        note "$order: met"
    } else {
        problem "$order [lrange $descending 0 4] where [join $plan {, }] is planned, buses ascending: missed"
    }
}

set report [open $out/${level}_$corner.txt w]
puts $report [join $lines \n]
close $report
exit [expr {[llength $problems] > 0}]
