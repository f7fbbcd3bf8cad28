# Per-net wire resistance and capacitance of one level, from the global router's estimate on the
# global-route database and from the extracted SPEF of the routed database, with each net's
# global-route length by layer. Writes OUT (CSV, SI units, lengths in um). RC names a Tcl file of
# set_layer_rc commands for the estimate, else the platform's are used.
source $::env(FLOW_DIR)/common/open.tcl
if {$::env(LEVEL) eq "habanera_mcs"} {
    open_stage $::env(ODB) build/mcs_channel/views/mcs_channel_slow.lib
} else {
    open_stage $::env(ODB)
}
if {$::env(RC) ne ""} { source $::env(RC) }

# ESTIMATE
estimate_parasitics -global_routing
set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} { dict set routing [$layer getNumber] [$layer getName] }
}
set estimate {}
set lengths {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set name [get_full_name $net]
    set layer_lengths [grt::route_layer_lengths $db_net]
    set row {}
    dict for {number layer} $routing {
        lappend row [ord::dbu_to_microns [lindex $layer_lengths $number]]
    }
    if {[::tcl::mathop::+ {*}$row] == 0} continue
    dict set lengths $name [list [string tolower $type] $row]
    dict set estimate $name [list [rsz::sum_parasitic_network_resist $net] \
        [$net wire_capacitance [sta::cmd_scene] max]]
}
if {[dict size $lengths] == 0} { error "no routed signal or clock net in $::env(ODB)" }

# EXTRACTION
read_spef $::env(SPEF)
set out [open $::env(OUT) w]
puts $out "net,type,estimate_res,estimate_cap,extracted_res,extracted_cap,[join [dict values $routing] ,]"
set missing 0
dict for {name entry} $lengths {
    set net [get_nets $name]
    set cap [$net wire_capacitance [sta::cmd_scene] max]
    set res [rsz::sum_parasitic_network_resist $net]
    if {$cap == 0} {
        incr missing
        continue
    }
    lassign $entry type row
    puts $out "$name,$type,[join [dict get $estimate $name] ,],$res,$cap,[join $row ,]"
}
close $out
puts "nets written: [expr {[dict size $lengths] - $missing}], without extracted wire: $missing"
