# Usage: ODB=final.odb NET=VDD_SW VOLTS=0.7 WORK=build/ir_maps/VDD_SW openroad -exit scripts/ir_maps/network.tcl
# WORK holds ohms.txt, power.txt and feed.vsrc, written by draw.py, and receives grid.sp.

set net_name $::env(NET)
set work $::env(WORK)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block findNet $net_name] eq "NULL"} { error "no net $net_name in $::env(ODB)" }

proc read_pairs {path} {
    set pairs {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 2} { error "$path: cannot read '$line'" }
        lappend pairs {*}$line
    }
    close $file
    return $pairs
}

# LAYERS AND SUPPLIES
foreach {layer ohms} [read_pairs $work/ohms.txt] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "no layer $layer" }
    $tech_layer setResistance $ohms
}
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# LOADS
# Names are matched without the escapes that the database keeps before hierarchy separators. Every
# other instance gets 0 W, because write_pg_spice stops on a terminal that has no current.
set watts [dict create {*}[read_pairs $work/power.txt]]
set loaded 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr loaded
    } else {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
}
if {$loaded != [dict size $watts]} {
    error "[dict size $watts] loads listed, [expr {[dict size $watts] - $loaded}] of them not in the database"
}

# OUTLINE
set dbu [$block getDbUnitsPerMicron]
proc microns {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} } }
set outline [open $work/outline.txt w]
puts $outline "dbu $dbu"
puts $outline "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $outline "block [$inst getName] [microns [$inst getBBox]]" }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { puts $outline "net [$net getName] [$net getSigType]" }
}
close $outline

# NETWORK
# The resistor network is written only after a solution, so the grid is solved here too. Its
# currents are not used.
analyze_power_grid -net $net_name -vsrc $work/feed.vsrc
write_pg_spice -net $net_name -vsrc $work/feed.vsrc $work/grid.sp
puts "loads $loaded"
