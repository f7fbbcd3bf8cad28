source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
open_stage $::env(BUILD_DIR)/3_scan.odb build/$partition/views/${partition}_slow.lib
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
# The partitions' own VDD pins join the switched rail. Every other cell is on the always-on rail.
add_global_connection -net VDD -inst_pattern {^(?!u_chan_).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_chan_\d+$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
set_voltage_domain -name SPINE -region spine -power VDD -ground VSS -secondary_power VDD_SW

# Adds a grid's straps, layer by layer. Offsets of vertical straps are given from the die's west
# edge and moved to the grid's own origin, which is origin um east of it.
proc add_straps {grid straps {origin 0.0}} {
    set tech [[ord::get_db_block] getTech]
    dict for {layer strap} $straps {
        dict with strap {
            if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
                set offset [expr {fmod($offset - $origin + 100 * $pitch, $pitch)}]
            }
            add_pdn_stripe -grid $grid -layer $layer -nets $nets -width $width -spacing $spacing -pitch $pitch -offset $offset
        }
    }
}

# SPINE GRID
# The spine's rails and M5 to M9 straps carry VDD. Its straps line up with the partitions' and the
# bump columns, whatever the core margin.
define_pdn_grid -name spine -voltage_domains SPINE
add_pdn_stripe -grid spine -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_straps spine $spine_straps [expr {[[$block getCoreArea] xMin] / double($dbu)}]
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# Vias from M6 up get a wider cut pitch, or the kit's via spacing rules fail.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid spine -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# Over each partition M7 to M9 carry VDD_SW. The M7 straps land on the partition's M6 pins. A
# partition was moved up to 24 nm to put its pins on the M5 tracks, so its grid is moved back by
# as much, which keeps its straps collinear with the spine's.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set west [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set column [expr {int($west / $partition_pitch)}]
    set planned [expr {($partition_pitch - $width) / 2 + $column * $partition_pitch}]
    set grid [$inst getName]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $grid
    add_straps $grid $partition_straps [expr {$west - $planned}]
    add_straps $grid $partition_extra_straps [expr {$west - $planned}]
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# JOINS
# Each grid stops at its own edge. Straps of one net that face each other across the gap between
# the grids, or across a channel, are extended to meet. That ties every partition's ground to the
# spine's, and the partitions' VDD_SW to each other through the spine's M7 feedthroughs.
proc strap_boxes {net layer} {
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend boxes $box }
        }
    }
    return $boxes
}

# Extends collinear straps of one net across gaps up to longest um. Returns how many it bridged.
proc join_straps {net layer longest} {
    set block [ord::get_db_block]
    set tech_layer [[$block getTech] findLayer $layer]
    set wire [lindex [[$block findNet $net] getSWires] 0]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set lines {}
    foreach box [strap_boxes $net $layer] {
        if {$vertical} {
            dict lappend lines "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
        } else {
            dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
        }
    }
    set count 0
    dict for {line spans} $lines {
        lassign $line low high
        set spans [lsort -integer -index 0 $spans]
        foreach this [lrange $spans 0 end-1] next [lrange $spans 1 end] {
            set start [lindex $this 1]
            set end [lindex $next 0]
            if {$end <= $start || $end - $start > $longest * [$block getDefUnits]} continue
            if {$vertical} {
                odb::dbSBox_create $wire $tech_layer $low $start $high $end STRIPE
            } else {
                odb::dbSBox_create $wire $tech_layer $start $low $end $high STRIPE
            }
            incr count
        }
    }
    return $count
}

set joins 0
foreach {net layer longest} $strap_joins { incr joins [join_straps $net $layer $longest] }
puts "Joined $joins strap gaps"

# BUMP PINS
# Every feed point of the bump map must lie on an M9 strap of its net. A pin is made there, so
# that the top's supplies enter only at its bumps.
set map [open $::env(FLOW_DIR)/habanera_mcs/bumps.toml]
set lines [split [read $map] \n]
close $map
set die [$block getDieArea]
set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {![string match "*for a die of $die_size um*" [lindex $lines 0]]} {
    error "the bump map is not for this die ($die_size um): rewrite it with make bump-map"
}
set net ""
set count 0
foreach line $lines {
    regexp {^sources\.(\w+)} $line -> net
    foreach {-> x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $line] {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set strap ""
        foreach box [strap_boxes $net M9] {
            if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} { set strap $box }
        }
        if {$strap eq ""} { error "bump feed point $x $y of $net is on no M9 strap of its net" }
        set supply [$block findNet $net]
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $supply $net]
            $bterm setSigType [$supply getSigType]
            $bterm setIoType INOUT
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [expr {$py - $dbu}] [$strap xMax] [expr {$py + $dbu}]
        $pin setPlacementStatus FIRM
        incr count
    }
}
puts "Made $count bump pins"

# M8 and M9 have no resistance in the platform, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VDD_SW VSS} { check_power_grid -net $net }

# SHORTS
# The grid check follows one net at a time and passed run 10's grid, whose VDD_SW straps overlapped
# the spine's VDD straps on M7. Straps of different supplies must not touch on M7 to M9.
set straps {}
foreach net {VDD VDD_SW VSS} {
    foreach box [concat {*}[lmap layer {M7 M8 M9} { strap_boxes $net $layer }]] {
        lappend straps [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set shorts 0
foreach layer {M7 M8 M9} {
    set boxes [lsearch -all -inline -index 1 $straps $layer]
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] net - x0 y0 x1 y1
        foreach other [lrange $boxes [expr {$i + 1}] end] {
            lassign $other other_net - u0 v0 u1 v1
            if {$net ne $other_net && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                if {[incr shorts] <= 5} { puts "short: $net and $other_net on $layer at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] um" }
            }
        }
    }
}
if {$shorts > 0} { error "$shorts places where straps of different supplies overlap" }

write_stage 4_pdn
