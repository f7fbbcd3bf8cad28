# Clock uncertainty at the partitions' clock pins in one mode of the top's SDC (SDC_FILE, MODE).
# It stands in for the sign-off command's check of uncertainty on those pins, which judges a pin's
# value against the least values of every clock (signoff/pending). Here the pins' clocks are read
# from the top's database with the SDC applied, and each pin must be reached by mclk alone, carry
# both a setup and a hold uncertainty, and carry at least the least values that the limits give
# mclk in that mode. Every set_clock_uncertainty on pins must be one that this script reads.
# Prints one line per finding and exits 1 on any failure.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]
set failed 0
proc fail {text} {
    puts "pin_uncertainty FAIL: $::mode: $text"
    set ::failed 1
}

# LIMITS
# The least hold and setup uncertainty of mclk in this mode, in ns, as [hold, setup].
set limits_text [read [set channel [open $::env(LIMITS)]]]
close $channel
set least {}
foreach entry [lrange [split [string map {"\[\[" "\x01"} $limits_text] "\x01"] 1 end] {
    if {![string match {timing.clock]]*} $entry]} continue
    if {![regexp {\nname = "mclk"} $entry]} continue
    if {![regexp {\nmodes = \[([^]]*)\]} $entry -> modes] || [lsearch -exact [string map {\" "" , " "} $modes] $mode] < 0} continue
    if {![regexp {\nuncertainty_ns = \[([0-9.]+), ([0-9.]+)\]} $entry -> hold setup]} {
        fail "an mclk entry of the limits has no uncertainty_ns that this script reads"
        continue
    }
    set least [list [expr {$hold * 1000.0}] [expr {$setup * 1000.0}]]
}
if {$least eq ""} {
    fail "no mclk entry for mode $mode in $::env(LIMITS)"
    exit 1
}
lassign $least least_hold least_setup

# SDC
# Every set_clock_uncertainty on pins, by pattern and check.
set sdc_text [read [set channel [open $::env(SDC_FILE)]]]
close $channel
set pin_values {}
foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_clock_uncertainty\M} $line]} continue
    if {![string match {*get_pins*} $line]} continue
    if {![regexp {^\s*set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_pins ([^]]+)\]\s*$} $line -> check value pattern]} {
        fail "an uncertainty on pins that this script does not read: $line"
        continue
    }
    dict set pin_values $pattern $check $value
}
if {![dict exists $pin_values u_chan_*/clk]} {
    fail "no uncertainty on the partitions' clock pins u_chan_*/clk in $::env(SDC_FILE)"
}
dict for {pattern values} $pin_values {
    foreach check {setup hold} {
        if {![dict exists $values $check]} { fail "$pattern has no $check uncertainty: give both -setup and -hold" }
    }
    if {[dict exists $values setup] && [dict get $values setup] < $least_setup} {
        fail "$pattern: setup [dict get $values setup] ps, below mclk's least of $least_setup ps"
    }
    if {[dict exists $values hold] && [dict get $values hold] < $least_hold} {
        fail "$pattern: hold [dict get $values hold] ps, below mclk's least of $least_hold ps"
    }
}

# CLOCKS AT THE PINS
open_clocked_stage $build/$stage.odb build/$partition/views/${partition}_%s.lib
set_propagated_clock [all_clocks]
dict for {pattern values} $pin_values {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        fail "$pattern matches no pin in $stage"
        continue
    }
    set count 0
    foreach pin $pins {
        set clocks {}
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
        set clocks [lsort $clocks]
        if {$clocks ne "mclk"} {
            fail "[get_full_name $pin] is reached by {$clocks}, not by mclk alone"
        } else {
            incr count
        }
    }
    if {$count == [llength $pins]} {
        puts [format "pin_uncertainty %s: %s, %d pins reached by mclk alone; setup %s ps (least %.0f), hold %s ps (least %.0f)" \
            $mode $pattern $count [dict get $values setup] $least_setup [dict get $values hold] $least_hold]
    }
}
exit $failed
