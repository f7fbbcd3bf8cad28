source $::env(FLOW_DIR)/common/platform.tcl
source scripts/common/liberty.tcl
suppress_msg 1212 1140
set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)
set out $::env(OUT)
set corners {slow typical fast}
set sdc $views/$level.$mode.sdc
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# TEXT
# The integrator's timer has none of the project's procedures or files.
set channel [open $sdc r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(source|proc|set|namespace|package|if|foreach|for)\s} $line -> word]} {
        fail "$sdc line $number: '$word' is not a constraint"
    }
}
close $channel

# LIBRARIES, NETLIST AND PARASITICS
define_corners {*}$corners
foreach corner $corners {
    foreach library [timing_libraries $corner $out/liberty] { read_liberty -corner $corner $library }
    if {$level eq "habanera_mcs"} { read_liberty -corner $corner $views/mcs_channel_$corner.lib }
}
read_verilog $views/$level.v
link_design -no_black_boxes $level
if {![sta::network_is_linked]} {
    puts "FAIL link: unresolved cells or modules in $views/$level.v"
    exit 1
}
foreach corner $corners { read_spef -corner $corner $views/$level.spef }

# CONSTRAINTS
# Any warning while the SDC is read is an object that matched nothing or a command the timer
# refused.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} { fail "read_sdc stopped: $error" }
foreach line [split $messages \n] {
    if {[regexp {^(\[?)(Warning|Error|WARNING|ERROR)} $line]} { fail "read_sdc: $line" }
}
puts "read $number lines of $sdc"

# The project's SDC leaves the asynchronous ports without input or output delay, bounded by
# set_max_delay instead, so check_setup must report exactly what it reported for that SDC.
proc read_lines {file} {
    set channel [open $file r]
    set lines [lsort [lsearch -all -inline -not [split [read $channel] \n] {}]]
    close $channel
    return $lines
}

sta::redirect_file_begin $out/check_setup.txt
check_setup -verbose
sta::redirect_file_end
set found [read_lines $out/check_setup.txt]
set wanted {}
if {[info exists ::env(EXPECTED_SETUP)] && [file exists $::env(EXPECTED_SETUP)]} {
    set wanted [read_lines $::env(EXPECTED_SETUP)]
} else {
    fail "no check_setup report of the project's SDC to compare with"
}
set differences {}
foreach {side lines others} [list new $found $wanted gone $wanted $found] {
    set known [dict create]
    foreach line $others { dict set known $line 1 }
    foreach line $lines {
        if {![dict exists $known $line]} { lappend differences "$side: $line" }
    }
}
foreach line [lrange $differences 0 9] { fail "check_setup $line" }
if {[llength $differences] > 10} {
    fail "check_setup: [expr {[llength $differences] - 10}] more differences, see $out/check_setup.txt"
}
if {![llength $differences]} {
    foreach line [lsearch -all -inline $found Warning*] { puts "as the project's SDC: $line" }
}

# SLACK
# The same slacks as the project's SDC gave on the final database show that nothing was lost.
set expected {}
if {![info exists ::env(EXPECTED)]} {
    fail "no slack of the project's SDC to compare with"
} else {
    set channel [open $::env(EXPECTED) r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^SLACK (\S+) setup (\S+) hold (\S+)$} $line -> corner setup hold]} {
            dict set expected $corner [list $setup $hold]
        }
    }
    close $channel
    if {[dict size $expected] != [llength $corners]} { fail "no slack for every corner in $::env(EXPECTED)" }
}
foreach corner $corners {
    set setup [format %.2f [worst_slack -corner $corner -max]]
    set hold [format %.2f [worst_slack -corner $corner -min]]
    set line "$corner setup $setup ps hold $hold ps"
    if {[dict exists $expected $corner]} {
        lassign [dict get $expected $corner] want_setup want_hold
        append line ", project SDC $want_setup and $want_hold ps"
        if {abs($setup - $want_setup) > 0.05 || abs($hold - $want_hold) > 0.05} {
            fail "slack at $corner differs from the project SDC's"
        }
    }
    puts "slack $line"
}

if {[llength $failures]} {
    puts "RESULT FAIL $level $mode: [llength $failures] failures"
    exit 1
}
puts "RESULT PASS $level $mode"
