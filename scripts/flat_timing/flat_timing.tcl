set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set failures {}
set lines {}
file mkdir $out
source flow/common/platform.tcl
source scripts/common/liberty.tcl
suppress_msg 1212

proc note {line} {
    lappend ::lines $line
    puts $line
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc ps {value} { format %.1f $value }

proc step {name} { puts "[clock format [clock seconds] -format %T] $name" }

# The level a path point belongs to: the partition instance it sits in, or the top.
proc level_of {name} {
    if {[regexp {^(u_chan_\d+)/} $name -> instance]} { return $instance }
    return top
}

# LIBRARIES AND NETLISTS
step "reading libraries and netlists"
define_corners $corner
foreach library [timing_libraries $corner $out/liberty] { read_liberty $library }
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)

# A cell or module that is not found stops the link, rather than becoming an empty black box.
link_design -no_black_boxes habanera_mcs
if {![sta::network_is_linked]} {
    puts "FAIL link: unresolved cells or modules"
    exit 1
}

set partitions [lsort -dictionary [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] eq "mcs_channel"} { get_full_name $cell } else continue
}]]
if {[llength $partitions] != 8} { fail "link: [llength $partitions] instances of mcs_channel, 8 expected" }
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
set empty {}
foreach partition $partitions {
    if {[llength [get_cells $partition/*]] == 0} { lappend empty $partition }
}
if {[llength $empty]} { fail "link: no cells inside $empty" }

# PARASITICS
# Every copy of the partition takes the partition's inner nets under its instance path. The top's
# nets come with the partition's port nets joined to them at each instance pin. Each net is reduced
# as it is read, which gave the same slacks as the full networks on the partition alone and takes
# far less memory flat.
step "reading parasitics"
foreach partition $partitions { read_spef -reduce -path $partition $::env(CHAN_SPEF) }
read_spef -reduce $::env(TOP_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out/unannotated.txt w]
puts $channel $annotation
close $channel
# A driver without loads, such as a clock tree's dummy load cell, has no wire to extract and is not
# counted.
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
        listed drivers partial]} {
    fail "parasitics: annotation report not understood, see $out/unannotated.txt"
    set unannotated ?
    set partial ?
    set unloaded ?
} else {
    set unannotated 0
    set unloaded 0
    foreach name [split [string trim $drivers] \n] {
        set name [string trim $name]
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set driver [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        set ends 0
        if {[llength $net] && $net ne "NULL"} {
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {[llength $driver] && $ends <= 1} {
            incr unloaded
        } else {
            incr unannotated
        }
    }
    if {$unannotated > 0 || $partial > 0} {
        fail "parasitics: $unannotated unannotated and $partial partially unannotated drivers with loads,\
            see $out/unannotated.txt"
    }
}

# CONSTRAINTS
# The SDC is read with the tree marked built, as after clock tree synthesis, so port budgets
# count from the registers' mean clock arrival.
step "reading constraints"
set ::clock_tree_built 1
read_sdc constraints/habanera_mcs.$mode.sdc
set_propagated_clock [all_clocks]

# The SRAM has a typical view only. Its cells carry the partition's 10% derate, which the top's
# constraints do not state because the SRAMs sit inside the partitions.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

step "checking constraints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set channel [open $out/unconstrained.txt w]
puts $channel $unconstrained_text
close $channel
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained_text -> unconstrained
if {$unconstrained > 0} { fail "constraints: $unconstrained unconstrained endpoints, see $out/unconstrained.txt" }

# SLACK BY GROUP
step "reporting slack"
note "mode $mode, corner $corner, [llength $partitions] partitions, $leaf_cells leaf cells"
note "unannotated drivers with loads $unannotated, partially unannotated $partial, without loads $unloaded"
note "unconstrained endpoints $unconstrained"

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    note "$check worst [ps $worst] ps, TNS [ps [total_negative_slack -$side]] ps"
    if {$worst < 0} { fail "$check: worst slack [ps $worst] ps" }
    foreach group [sta::path_group_names] {
        set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        note [format "%s group %-12s worst %8s ps  %s -> %s" $check "\"$group\"" [ps [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# PATHS ACROSS THE PARTITION BOUNDARY
# Paths through the data pins of the partitions, into them and out of them. The clock pin is left
# out, because it carries no data.
step "reporting paths across the partition boundary"
set inputs {}
set outputs {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[string match */clk [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
}
set listing [open $out/crossing_paths.txt w]
foreach {check side} {setup max hold min} {
    foreach {direction pins} [list "top to partition" $inputs "partition to top" $outputs] {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack]
        if {![llength $ends]} {
            fail "crossing $check $direction: no path found"
            continue
        }
        set end [lindex $ends 0]
        set start [get_full_name [get_property $end startpoint]]
        set stop [get_full_name [get_property $end endpoint]]
        note [format "crossing %s %-16s worst %8s ps  %s -> %s" $check $direction [ps [get_property $end slack]] \
            $start $stop]
        puts $listing "$check, $direction, worst 20"
        foreach end [lrange $ends 0 19] {
            set start [get_full_name [get_property $end startpoint]]
            set stop [get_full_name [get_property $end endpoint]]
            puts $listing [format "  %8s ps  %-10s %-10s %s -> %s" [ps [get_property $end slack]] [level_of $start] \
                [level_of $stop] $start $stop]
        }
        report_checks -through $pins -path_delay $side -fields {slew cap fanout} -digits 1 \
            >> $out/crossing_worst_full.txt
    }
}
close $listing

# WORST PATHS IN FULL
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/setup_full.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 > $out/hold_full.txt

# VERDICT
foreach failure $failures { lappend lines "FAIL $failure" }
note [expr {[llength $failures] ? "RESULT FAIL" : "RESULT PASS"}]
set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
exit [expr {[llength $failures] > 0}]
