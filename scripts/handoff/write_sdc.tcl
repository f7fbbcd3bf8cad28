source $::env(FLOW_DIR)/common/platform.tcl
source scripts/common/liberty.tcl
suppress_msg 1212 1140
set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)
set out $::env(OUT)
set corners {slow typical fast}

# LIBRARIES AND DATABASE
define_corners {*}$corners
foreach corner $corners {
    foreach library [timing_libraries $corner $out/liberty] { read_liberty -corner $corner $library }
    if {$level eq "habanera_mcs"} { read_liberty -corner $corner $views/mcs_channel_$corner.lib }
}
read_db $::env(ODB)
foreach corner $corners { read_spef -corner $corner $views/$level.spef }

# CONSTRAINTS
# Read as sign-off reads them, with the tree built. Each port budget then takes as its reference
# the register nearest the mean clock arrival over all three corners at once.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

sta::redirect_file_begin $out/check_setup.txt
check_setup -verbose
sta::redirect_file_end

set channel [open $out/slack.txt w]
foreach corner $corners {
    set line [format "SLACK %s setup %.2f hold %.2f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    puts $line
    puts $channel $line
}
close $channel

# RESOLVED SDC
# Written with every name and number resolved, then given the source and the units, which
# write_sdc leaves out.
write_sdc -no_timestamp -digits 3 $out/written.sdc
set channel [open $out/written.sdc r]
set text [read $channel]
close $channel
regsub {\ncurrent_design [^\n]*\n} $text "&set_units -time ps -capacitance fF\n" text
set channel [open $::env(SDC) w]
puts $channel "# Resolved from constraints/$level.$mode.sdc on the final database by scripts/handoff/write_sdc.tcl."
puts -nonewline $channel $text
close $channel
