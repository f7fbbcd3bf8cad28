# Cell count, SLVT count and areas of a level. Taps and macros count as fixed area, fill as neither.
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set fixed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match FILLER* $name]} continue
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            set fixed_area [expr {$fixed_area + $area}]
            continue
        }
        incr cells
        if {[string match $::slvt_cells $name]} { incr slvt }
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    dict create cells $cells slvt $slvt cell_area $cell_area \
        core_utilization [expr {100 * ($cell_area + $fixed_area) / $core_area}] \
        row_utilization [expr {100 * $cell_area / $row_area}]
}

proc summary_lines {} {
    set counts [cell_summary]
    dict with counts {
        list "placed cells $cells (no taps, fill or macros), area [format %.1f $cell_area] um2,\
                SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]% of cells)" \
            "utilization [format %.1f $core_utilization]% of the core (cells, taps and macros),\
                [format %.1f $row_utilization]% of the rows (cells)"
    }
}

# Setup timing, the worst paths with their start and end points, and the cell counts of a placed level.
proc report_placed {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    estimate_parasitics -placement

    # SUMMARY
    set summary [open $reports/${stage}_summary.txt w]
    puts $summary "corner slow (SS 0.63 V 100 C), derates and uncertainty from [file tail $::env(SDC_FILE)],\
        ideal clocks, parasitics estimated from placement"
    puts $summary "setup WNS [format %.1f [sta::worst_slack -max]] ps"
    puts $summary "setup TNS [format %.1f [sta::total_negative_slack -max]] ps"
    foreach line [summary_lines] { puts $summary $line }
    close $summary

    report_design_area
    report_worst_slack -max
    report_tns
    tee -file $reports/${stage}_area.txt { report_design_area }
    tee -file $reports/${stage}_cells.txt { report_cell_usage -verbose }

    # WORST PATHS
    report_worst_paths $stage max
}

# A DEF and a picture of the layout for the run record.
proc write_pictures {stage lefs} {
    global platform_dir
    set def $::env(BUILD_DIR)/$stage.def
    write_def $def
    exec -ignorestderr $::env(PYTHON_EXE) $::env(FLOW_DIR)/common/layout_png.py $def $::env(BUILD_DIR)/$stage.png \
        $platform_dir/KLayout/asap7.lyt $platform_dir/KLayout/asap7.lyp {*}[lmap lef $lefs {file normalize $lef}]
}

# The twenty worst endpoints for setup (max) or hold (min), as a short list and in full.
proc report_worst_paths {stage side} {
    set reports $::env(BUILD_DIR)/reports
    set suffix [expr {$side eq "max" ? "" : "_hold"}]
    set worst [open $reports/${stage}_worst_paths$suffix.txt w]
    puts $worst [format "%-10s %-60s %s" slack_ps startpoint endpoint]
    set path_ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 19] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        puts $worst [format "%-10.1f %-60s %s" [get_property $path_end slack] $start $end]
    }
    close $worst
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_worst_paths${suffix}_full.txt
}

# Setup and hold at both corners, the clock tree and the cell counts of a level with its clock
# tree. Parasitics are estimated from placement or global routes, or were read from a SPEF.
proc report_clocked {stage parasitics} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
    }

    # SUMMARY
    set summary [open $reports/${stage}_summary.txt w]
    puts $summary "corners slow (SS 0.63 V 100 C) and fast (FF), derates and uncertainty from\
        [file tail $::env(SDC_FILE)], propagated clocks, parasitics from $parasitics"
    foreach corner {slow fast} {
        foreach {check side} {setup -max hold -min} {
            puts $summary [format "%-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $check $corner \
                [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
        }
    }
    foreach line [summary_lines] { puts $summary $line }

    # CLOCKS
    # Latency and skew at the registers of each clock, corner by corner. Latency inside a hardened
    # block or macro counts, as its timing view gives it.
    set clocks [open $reports/${stage}_clocks.txt w]
    foreach corner {slow fast} {
        with_output_to_variable text [list report_clock_latency -scenes $corner -include_internal_latency]
        puts $clocks "corner $corner\n$text"
        foreach section [lrange [split [string map {"Clock " \x00} $text] \x00] 1 end] {
            set clock [lindex $section 0]
            if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $section -> low high]
                && [regexp -line {^\s*(-?[\d.]+) skew$} $section -> skew]} {
                puts $summary "clock $clock at $corner: latency $low to $high ps at the registers, skew $skew ps"
            }
        }
    }
    close $clocks
    close $summary
    report_worst_slack -max
    report_worst_slack -min
    tee -file $reports/${stage}_area.txt { report_design_area }
    tee -file $reports/${stage}_cells.txt { report_cell_usage -verbose }

    # WORST PATHS
    report_worst_paths $stage max
    report_worst_paths $stage min
}
