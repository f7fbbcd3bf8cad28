# ISOLATION INPUTS
# Every partition output drives the data pin of its always-on clamp and nothing else. A repair
# buffer on such a net is powered from VDD while its input floats with VDD_SW off, so the nets are
# kept from repair and hold buffers land after the clamps. Run 13 had 41 hold buffers there.
proc isolation_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::partition} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    return $nets
}

proc keep_isolation_inputs {} {
    set nets [isolation_nets]
    foreach net $nets { $net setDoNotTouch 1 }
    puts "Isolation inputs kept from repair: [llength $nets] nets"
}

proc check_isolation_inputs {} {
    set wrong {}
    foreach net [isolation_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            if {$load ne "$::clamp_cell/A"} { lappend wrong "[$net getName] drives [[$iterm getInst] getName] ($load)" }
        }
        if {[llength [$net getBTerms]] > 0} { lappend wrong "[$net getName] reaches a port" }
    }
    if {[llength $wrong] > 0} {
        error "[llength $wrong] partition outputs reach more than their clamp: [lrange $wrong 0 9]"
    }
}
