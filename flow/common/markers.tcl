# Detailed-route markers in a report that detailed_route -output_drc wrote. A stage that routes
# calls require_no_markers after the router, so that a route that ends with markers stops the
# flow instead of passing its database on. Run 17's top ECO ended at 1,937 markers and the final
# stage ran on it.
# Run alone, as tclsh flow/common/markers.tcl REPORT, it checks one report and exits 1 on markers.

proc router_markers {report} {
    if {![file exists $report]} { error "router report $report is missing" }
    set file [open $report]
    set text [read $file]
    close $file
    return [llength [regexp -all -inline -line {^violation type} $text]]
}

proc require_no_markers {report stage} {
    set markers [router_markers $report]
    if {$markers > 0} { error "$stage: the detailed router left $markers DRC markers ($report)" }
    puts "$stage: the detailed router left no DRC marker"
}

if {[info exists argv0] && [file tail $argv0] eq "markers.tcl"} {
    if {[catch {require_no_markers [lindex $argv 0] [lindex $argv 0]} message]} {
        puts $message
        exit 1
    }
    exit 0
}
