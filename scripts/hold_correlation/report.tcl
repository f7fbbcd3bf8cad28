# Hold at FF on one of the top's databases, for the comparison of the global-route estimate with
# the extracted routed wires (run.sh). Reads ODB, with SPEF if given (else the global router's
# estimate from the guides in the database); writes OUT.tsv (endpoint, startpoint, slack in ps for
# every endpoint below SLACK_MAX ps) and OUT.rpt (full paths with clock trees expanded), for the
# endpoints listed in ENDPOINTS, or for the COUNT worst when ENDPOINTS is empty.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
open_clocked_stage $::env(ODB) build/$partition/views/${partition}_%s.lib
set_propagated_clock [all_clocks]
# As the flow reads them: the global-route stage reads the SDC before its estimate, the ECO stage
# and sign-off after the extracted parasitics (flow/common/eco.tcl, section ROUTED TIMING), which
# can move the reference register of the port budgets.
if {$::env(SPEF) eq ""} {
    source $::env(FLOW_DIR)/habanera_mcs/rc.tcl
    estimate_parasitics -global_routing
} else {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
    read_sdc $::env(SDC_FILE)
    foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
}

set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(SLACK_MAX)]
if {[llength $paths] == 0} { error "no hold path below $::env(SLACK_MAX) ps" }
set out [open $::env(OUT).tsv w]
foreach path $paths {
    puts $out "[get_full_name [$path pin]]\t[get_full_name [get_property $path startpoint]]\t[get_property $path slack]"
}
close $out

if {$::env(ENDPOINTS) eq ""} {
    set ends {}
    foreach path [lrange $paths 0 [expr {$::env(COUNT) - 1}]] { lappend ends [get_full_name [$path pin]] }
} else {
    set in [open $::env(ENDPOINTS)]
    set ends [split [string trim [read $in]] "\n"]
    close $in
}
file delete $::env(OUT).rpt
foreach end $ends {
    set pin [get_pins $end]
    if {$pin eq ""} { error "endpoint $end not found" }
    set mark [open $::env(OUT).rpt a]
    puts $mark "@@ENDPOINT $end"
    close $mark
    report_checks -path_delay min -corner fast -to $pin -format full_clock_expanded \
        -fields {cap slew} -digits 2 >> $::env(OUT).rpt
}
