set out $::env(OUT)
set tag $::env(TAG)
read_db $::env(ODB)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
set block [ord::get_db_block]

# ORIGIN BY NAME AND MASTER
# Synthesis names its mapped cells _N_ and its flops after their registers. Each later step names
# the cells it adds: timing-driven global placement place*, port buffering input* and output*,
# electrical repair wire* and load_slew*, tie repair the load's name with a suffix, the clock tree
# clkbuf*, clkload* (dummy loads), delaybuf* and the flow's own sram_clkbuf* and mclk_*, hold
# repair hold*, setup repair rebuffer*, split* and clone*, and scan stitching the scan_out gates.
proc origin {name master} {
    switch -glob -- $master {
        TAPCELL* - FILLER* { return skip }
        fakeregfile_* { return sram }
        ICG* { return {synthesis clock_gate} }
        SDFH* - DFF* { return {synthesis flop} }
        TIEHI* - TIELO* { return tie }
    }
    switch -regexp -- $name {
        {^_\d+_$} { return {synthesis logic} }
        {^place\d+$} { return placement_buffer }
        {^(input|output)\d+$} { return port_buffer }
        {^(wire|load_slew)\d+$} { return electrical_repair }
        {^(clkbuf_|clkload|delaybuf_|sram_clkbuf_|mclk_(trunk|tap|delay)_\d+$|mclk_registers$)} { return clock_tree }
        {^hold\d+$} { return hold_repair }
        {^(rebuffer|split|clone|gate_clone)\d+$} { return setup_repair }
        {^scan_out_\d+_gate$} { return scan_gate }
        {\.u_(and|clamp)} { return {synthesis logic} }
    }
    return unknown
}

set counts {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeregfile_* [$master getName]]} continue
    set name [$inst getName]
    set kind [origin $name [$master getName]]
    if {$kind eq "skip"} continue
    if {$kind eq "unknown"} { lappend unknown "$name ([$master getName])" }
    dict incr counts [join $kind _]
}

set file [open $out/${tag}.origin w]
dict for {kind count} $counts { puts $file "$kind $count" }
close $file
if {[llength $unknown]} {
    puts "[llength $unknown] cells of no known origin, for example [lrange $unknown 0 4]"
    exit 1
}
