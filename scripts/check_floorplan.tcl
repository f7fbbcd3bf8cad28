# Usage: LEVEL=mcs_channel ODB=build/mcs_channel/5_global_place.odb openroad -exit scripts/check_floorplan.tcl
#        LEVEL=habanera_mcs ODB=build/habanera_mcs/6_place.odb openroad -exit scripts/check_floorplan.tcl
# BUMPS may name another bump map than the flow's, and SETTINGS another copy of the top's settings.
# Holds a placed database and the level's flow settings to the floorplan and scan targets of the
# specification. Every failed item is printed, and the script exits non-zero if any fails.

set level $::env(LEVEL)
set odb_file $::env(ODB)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {![file exists $odb_file]} { error "no database $odb_file" }
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set failures 0
set passes 0

proc um {value} { expr {double($value) / $::dbu} }

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passes
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name" }
    return [$layer getRoutingLevel]
}

proc signal_bterms {} {
    lmap bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

proc top_layer_of {range} {
    lindex [split $range -] end
}

# Master area of every placed standard cell that is not a tap, and of every block.
proc cell_areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match TAPCELL* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# Follows a scan chain from its input port to its output port and returns its flops.
proc trace_chain {in_port out_port} {
    # Bus bits may be stored with escaped brackets.
    set bterm [$::block findBTerm $in_port]
    if {$bterm eq "NULL"} {
        set in_port [string map {[ \\[ ] \\]} $in_port]
        set out_port [string map {[ \\[ ] \\]} $out_port]
        set bterm [$::block findBTerm $in_port]
    }
    if {$bterm eq "NULL"} { error "no port $in_port" }
    set net [$bterm getNet]
    set flops {}
    while {1} {
        if {[llength $flops] > 20000} { error "chain from $in_port does not end" }
        foreach term [$net getBTerms] {
            if {[$term getName] eq $out_port} { return $flops }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} {
            # Inverters or buffers may sit between a flop and the output port.
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
                    set out [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
                    set net [$out getNet]
                    set next skip
                    break
                }
            }
            if {$next eq ""} { error "chain from $in_port stops at net [$net getName]" }
            continue
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { error "flop [$next getName] drives no net" }
    }
}

proc check_chains {chains limit} {
    set on_chain 0
    foreach {in_port out_port} $chains {
        if {[catch {trace_chain $in_port $out_port} flops]} {
            result "chain $in_port" 0 $flops
            continue
        }
        set length [llength $flops]
        incr on_chain $length
        result "chain $in_port" [expr {$length > 0 && $length <= $limit}] "$length flops to $out_port (at most $limit)"
    }
    set scan_flops 0
    set plain_flops {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} {
            incr scan_flops
        } elseif {[regexp {^(DFF|SDF|ASYNC)} $name] && ![string match DFFASRHQN* $name]} {
            lappend plain_flops [$inst getName]
        }
    }
    result "scan flops on chains" [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops"
    result "flops without scan" [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] [lrange $plain_flops 0 4]"
}

# PARTITION
proc check_partition {} {
    global flow_dir block
    source $flow_dir/mcs_channel/settings.tcl
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # Outline and utilization
    set width [um [$die dx]]
    result "partition width" [expr {abs($width - 90.0) < 0.01}] "$width um (90 um)"
    # Starting utilization is judged on the scan-swapped netlist, before placement adds buffers.
    set start_file [file join [file dirname $::odb_file] 3_scan.odb]
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_file
    lassign [cell_areas [[$start_db getChip] getBlock]] cells macros
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {100.0 * ($cells + $macros) / $core_area}]
    # The outline is fixed at 90 x 99.648 um, so utilization may rise with the netlist from the
    # 52% of run 7. Below one height step under 52% the outline would be larger than needed.
    set height [um [$die dy]]
    result "partition outline" [expr {abs($height - 99.648) < 0.01 && $width * $height <= 9000.0}] \
        "$width x $height um, [format %.0f [expr {$width * $height}]] um2 (90 x 99.648 um, at most 9,000 um2)"
    set core_height [um [$core dy]]
    set lowest [expr {52.0 * $core_height / ($core_height + $height_step)}]
    result "starting utilization in [file tail $start_file]" [expr {$start > $lowest}] \
        "[format %.1f $start]% of the core from cells and SRAMs (above [format %.1f $lowest]%)"

    # SRAMs
    set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    result "SRAM count" [expr {[llength $srams] == 2}] "[llength $srams]"
    foreach sram $srams {
        set box [$sram getBBox]
        set name [$sram getName]
        set north [expr {[$box yMax] == [$core yMax]}]
        set west [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]}]
        set flush [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        set east [expr {!$west}]
        result "$name flush north" $north "top edge at [um [$box yMax]], core top [um [$core yMax]]"
        result "$name in a corner" $flush "x [um [$box xMin]] to [um [$box xMax]]"
        set want [expr {$west ? "MY" : "R0"}]
        result "$name orientation" [expr {[$sram getOrient] eq $want}] "[$sram getOrient], pins face inward with $want"
        result "$name fixed" [expr {[$sram getPlacementStatus] in {FIRM LOCKED COVER}}] "[$sram getPlacementStatus]"

        # Keep-out: no row may reach into the halo in front of the pins.
        set pin_side [expr {$west ? [$box xMax] : [$box xMin]}]
        set reach [expr {int($sram_pin_halo * $::dbu)}]
        set intruders 0
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox yMax] <= [$box yMin] - int($sram_edge_halo * $::dbu) || [$rbox yMin] >= [$box yMax]} continue
            if {$west && [$rbox xMin] < $pin_side + $reach} { incr intruders }
            if {$east && [$rbox xMax] > $pin_side - $reach} { incr intruders }
        }
        result "$name keep-out" [expr {$intruders == 0}] "$intruders rows within $sram_pin_halo um of the pins"
    }

    # Pins
    set wrong {}
    set layers {}
    foreach bterm [signal_bterms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                dict incr layers [[$shape getTechLayer] getName]
                if {[$shape yMin] != [$die yMin]} { lappend wrong [$bterm getName] }
            }
        }
    }
    result "pins on the south edge" [expr {[llength $wrong] == 0}] "[llength $wrong] elsewhere [lrange $wrong 0 4]"
    result "pin layer" [expr {[dict keys $layers] eq $pin_layer}] "[dict keys $layers]"

    # Routing layers
    set top [top_layer_of $signal_layers]
    result "signal layers" [expr {[layer_number $top] <= [layer_number M5]}] "$signal_layers (M1 to M5)"
    result "clock layers" [expr {[layer_number [top_layer_of $clock_layers]] <= [layer_number M5]}] "$clock_layers"

    # Scan
    check_chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]} 1200
}

# TOP
proc bump_centres {file} {
    set points {}
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $text] {
        lappend points [list $x $y]
    }
    # Feed points of one bump lie within a pad's width (16 um) of its first point.
    set bumps {}
    foreach point $points {
        lassign $point x y
        set found -1
        set index 0
        foreach bump $bumps {
            lassign $bump ax ay bx by count
            if {abs($x - $ax) < 16.0 && abs($y - $ay) < 16.0} { set found $index }
            incr index
        }
        if {$found < 0} {
            lappend bumps [list $x $y $x $y 1]
        } else {
            lassign [lindex $bumps $found] ax ay bx by count
            lset bumps $found [list $ax $ay [expr {$bx + $x}] [expr {$by + $y}] [expr {$count + 1}]]
        }
    }
    lmap bump $bumps { lassign $bump ax ay bx by count; list [expr {$bx / $count}] [expr {$by / $count}] }
}

proc check_top {} {
    global flow_dir block
    if {[info exists ::env(SETTINGS)]} {
        source $::env(SETTINGS)
    } else {
        source $flow_dir/habanera_mcs/settings.tcl
    }
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]

    # Partitions
    set partitions [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mcs_channel"} { set inst } else continue
    }]
    result "partition count" [expr {[llength $partitions] == 8}] "[llength $partitions]"
    set wests {}
    foreach inst $partitions {
        set box [$inst getBBox]
        set name [$inst getName]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
        set want [expr {$north ? "R0" : "MX"}]
        result "$name orientation" [expr {[$inst getOrient] eq $want}] "[$inst getOrient] ($want faces the spine)"
        set width [um [expr {[$box xMax] - [$box xMin]}]]
        result "$name width" [expr {abs($width - 90.0) < 0.01}] "$width um"
        regexp {(\d+)$} $name -> channel
        set even_south [expr {($channel % 2 == 0) != $north}]
        result "$name row" $even_south "[expr {$north ? "north" : "south"}] row"
        lappend wests [um [$box xMin]]
    }
    set wests [lsort -real -unique $wests]
    set widest 0.0
    for {set i 1} {$i < [llength $wests]} {incr i} {
        set gap [expr {[lindex $wests $i] - [lindex $wests [expr {$i - 1}]] - 90.0}]
        set widest [expr {max($widest, $gap)}]
    }
    result "channels between partitions" [expr {$widest <= 12.0}] "[format %.2f $widest] um at most (12 um)"

    # Bumps
    set bump_file $flow_dir/habanera_mcs/bumps.toml
    if {[info exists ::env(BUMPS)]} { set bump_file $::env(BUMPS) }
    set bumps [bump_centres $bump_file]
    set off_column {}
    set columns {}
    foreach bump $bumps {
        lassign $bump x y
        set placed 0
        foreach west $wests {
            foreach offset $bump_columns {
                if {abs($x - $west - $offset) < 1.5} { set placed 1 }
            }
        }
        if {!$placed} { lappend off_column [format "%.1f,%.1f" $x $y] }
        lappend columns [format %.0f $x]
    }
    result "bump count" [expr {[llength $bumps] > 0}] "[llength $bumps] bumps in [llength [lsort -unique $columns]] columns"
    result "bump columns over partitions" [expr {[llength $off_column] == 0}] \
        "[llength $off_column] bumps off the columns at [join $bump_columns " and "] um from a partition's west edge [lrange $off_column 0 3]"

    # Hub pins
    set hub {}
    set sides {}
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[regexp {^(l2_|ch\d)} $name]} {
            lappend hub [list [$box xMin] $name [expr {[$box yMin] == [$die yMin]}] $layer]
        } else {
            set side [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
            if {!$side} { lappend sides $name }
        }
    }
    set south [lmap pin $hub { if {[lindex $pin 2] && [lindex $pin 3] eq "M7"} { set pin } else continue }]
    result "hub pins on the south edge in M7" [expr {[llength $south] == [llength $hub] && [llength $hub] == 624}] \
        "[llength $south] of [llength $hub] (624)"
    set expected {}
    for {set channel 0} {$channel < 8} {incr channel} {
        if {$channel % 2 == 0} {
            set port [expr {$channel / 2}]
            lappend expected "l2_${port}_req_valid"
            for {set bit 0} {$bit < 64} {incr bit} { lappend expected "l2_${port}_req_data\\\[$bit\\\]" }
            lappend expected "l2_${port}_req_ready"
        }
        for {set bit 0} {$bit < 44} {incr bit} { lappend expected "ch${channel}_cmd\\\[$bit\\\]" }
        lappend expected "ch${channel}_credit"
    }
    set order [lmap pin [lsort -integer -index 0 $hub] { string map {\\ {}} [lindex $pin 1] }]
    set expected [lmap name $expected { string map {\\ {}} $name }]
    set first_wrong ""
    foreach have $order want $expected {
        if {$have ne $want} { set first_wrong "$have where $want belongs"; break }
    }
    result "hub pin order" [expr {$first_wrong eq ""}] "west to east [expr {$first_wrong eq "" ? "as the hub's order" : $first_wrong}]"
    result "other pins on the west and east edges" [expr {[llength $sides] == 0}] "[llength $sides] elsewhere [lrange $sides 0 4]"

    # Routing layers
    # The global router may name the grid's layer above the signals, since it gets no capacity there.
    set global_top [top_layer_of $signal_layers]
    set global_ok [expr {[layer_number $global_top] <= [layer_number $detail_top_layer] || $global_top eq $grid_layer}]
    result "signal layers" [expr {$global_ok && [layer_number $detail_top_layer] <= [layer_number M7]}] \
        "global route $signal_layers with $grid_layer at no capacity, detailed route up to $detail_top_layer (up to M7)"
}

switch $level {
    mcs_channel { check_partition }
    habanera_mcs { check_top }
    default { error "unknown level $level" }
}

puts "$passes passed, $failures failed"
if {$failures} { exit 1 }
