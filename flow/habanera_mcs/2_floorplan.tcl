source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
set views build/$partition/views

# READ NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$partition.lef
define_corners slow
read_libraries slow
read_liberty -corner slow $views/${partition}_slow.lib
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {round($value * $::dbu)} }

# OUTLINE
# The die follows from the partition outline: four columns on the partition pitch, and two
# partition rows with the spine between them. Only the spine has rows.
set master [[ord::get_db] findMaster $partition]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$columns * $partition_pitch}]
set die_height [expr {2 * $partition_height + $spine_height + 2 * $edge_margin}]
set spine_bottom [expr {$edge_margin + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts "Partition $partition_width x $partition_height um, die $die_width x $die_height um"
initialize_floorplan -die_area "0 0 $die_width $die_height" -site asap7sc7p5t \
    -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]"
source $platform_dir/openRoad/make_tracks.tcl

# Rows are kept in the spine only. The region spine marks them for the power grid. The core itself
# spans the partitions too, which the placers need to accept them.
set spine_low [um [expr {$spine_bottom + $spine_gap}]]
set spine_high [um [expr {$spine_top - $spine_gap}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} { odb::dbRow_destroy $row }
}
set rows [$block getRows]
set low [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set high [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set spine [odb::dbRegion_create $block spine]
odb::dbBox_create $spine [[$block getCoreArea] xMin] $low [[$block getCoreArea] xMax] $high
puts "Spine rows [llength $rows] from [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um"

# PARTITIONS
# Channels 2c and 2c+1 share column c. The even one is in the south row, mirrored so that its pin
# edge faces north into the spine like that of the odd one above it.
# The west edge of each partition is snapped to the M5 track pitch, so that its M5 pins lie on the
# top's tracks. Off-track pins left the router without an access point.
set channel_gap [expr {$partition_pitch - $partition_width}]
set track_pitch [[[$block getTech] findLayer M5] getPitch]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    if {![regexp {(\d+)$} [$inst getName] -> channel]} { error "cannot number [$inst getName]" }
    set x [um [expr {$channel_gap / 2 + ($channel / 2) * $partition_pitch}]]
    set x [expr {round(double($x) / $track_pitch) * $track_pitch}]
    if {$channel % 2 == 0} {
        $inst setOrient MX
        $inst setLocation $x [um $edge_margin]
    } else {
        $inst setOrient R0
        $inst setLocation $x [um $spine_top]
    }
    $inst setPlacementStatus FIRM
    dict set partitions $channel $inst
}
if {[dict size $partitions] != 8} { error "expected eight partitions, found [dict size $partitions]" }

# HUB PINS
# Eight slots on the south edge, channel 0 to 7 from west to east. Tracks under the M7 straps
# are skipped.

# M7 tracks clear of the spine grid's M7 straps, whose positions the partition grid's share, and
# of the partition grid's extra VDD_SW straps.
proc strap_free_tracks {low high straps track_offset track_pitch} {
    set tracks {}
    set first [expr {int(ceil(($low - $track_offset) / $track_pitch))}]
    for {set k $first} {$track_offset + $k * $track_pitch < $high} {incr k} {
        set x [expr {$track_offset + $k * $track_pitch}]
        set free 1
        foreach strap $straps {
            dict with strap {
                for {set index 0} {$index < [llength $nets]} {incr index} {
                    set centre [expr {$offset + $index * ($width + $spacing)}]
                    set distance [expr {abs(fmod($x - $centre + 100 * $pitch + $pitch / 2, $pitch) - $pitch / 2)}]
                    if {$distance < $width / 2 + 0.1} { set free 0 }
                }
            }
        }
        if {$free} { lappend tracks $x }
    }
    return $tracks
}

proc spread_pins {names layer tracks edge} {
    set count [llength $names]
    if {$count > [llength $tracks]} { error "$count pins for [llength $tracks] tracks" }
    set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set position [lindex $tracks [expr {int(round($index * $step))}]]
        switch $edge {
            south { set location "$position 0.1"; set size {0.032 0.2} }
            west  { set location "0.1 $position"; set size {0.2 0.024} }
            east  { set location "[expr {$::die_width - 0.1}] $position"; set size {0.2 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits [ordered_ports $name\[*\]]
    if {[llength $bits] != $width} { error "$name has [llength $bits] bits, expected $width" }
    return $bits
}

set slot_width [expr {$die_width / 8}]
for {set channel 0} {$channel < 8} {incr channel} {
    set names {}
    if {$channel % 2 == 0} {
        set slice [expr {$channel / 2}]
        lappend names l2_${slice}_req_valid {*}[bus l2_${slice}_req_data 64] l2_${slice}_req_ready
    }
    lappend names {*}[bus ch${channel}_cmd 44] ch${channel}_credit
    set low [expr {$channel * $slot_width + $slot_margin}]
    set high [expr {($channel + 1) * $slot_width - $slot_margin}]
    set extra [dict get $partition_extra_straps M7]
    dict set extra offset [expr {[dict get $extra offset] + $channel_gap / 2}]
    set m7_straps [list [dict get $spine_straps M7] $extra]
    spread_pins $names $hub_pin_layer [strap_free_tracks $low $high $m7_straps 0.016 0.064] south
}

# SIDE PINS
# On M4 tracks across the spine, west and east.
set side_tracks {}
for {set y [expr {$spine_bottom + 1.0}]} {$y < $spine_top - 1.0} {set y [expr {$y + 0.048}]} {
    lappend side_tracks [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
}
foreach edge {west east} {
    set names {}
    foreach pattern [set ${edge}_pins] { lappend names {*}[ordered_ports $pattern] }
    foreach bit [set ${edge}_scan_bits] { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
    spread_pins $names $side_pin_layer $side_tracks $edge
}

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { error "pin [$bterm getName] not placed" }
    incr placed
}
puts "Placed $placed pins"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PORT CELLS
# The clamps on a partition's outputs and the command-port registers behind them are placed in
# the spine along the partition's pin edge, each near the pin it serves: clamps in the rows next
# to the edge, registers behind them. They are found from the partition's pins and stay fixed
# through global placement.
proc is_flop {inst} { string match DFFHQN* [[$inst getMaster] getName] }

# Flops reached from a net through at most depth gates, forward or backward.
proc flops_near {net depth direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[is_flop $inst]} {
            lappend found $inst
        } elseif {$depth > 0} {
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                if {[$other getNet] ne "NULL"} { lappend found {*}[flops_near [$other getNet] [expr {$depth - 1}] $direction] }
            }
        }
    }
    return $found
}

# Each clamp and register of a partition with the x of its pin: the clamps on its outputs, the
# registers behind them within two gates, and the register that drives its read credit.
proc port_cells {partition} {
    set clamps {}
    set registers {}
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set x [[$iterm getBBox] xCenter]
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![string match AND2x2* [[$inst getMaster] getName]]} continue
                lappend clamps [list $inst $x]
                foreach flop [flops_near [[$inst findITerm Y] getNet] 2 forward] { lappend registers [list $flop $x] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "rd_credit"} {
            foreach flop [flops_near $net 2 backward] { lappend registers [list $flop $x] }
        }
    }
    return [list [lsort -unique -index 0 $clamps] [lsort -unique -index 0 $registers]]
}

# Puts a cell on the free sites nearest to x, in the row where it fits best. Rows further from
# the partition cost two microns each. A flop gets the width of its scan twin.
proc place_near {inst x rows} {
    global occupied dbu
    set master [$inst getMaster]
    if {[scan_twin $master] ne "NULL"} { set master [scan_twin $master] }
    set width [$master getWidth]
    set best ""
    set rank 0
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 2000} {incr step} {
            set found ""
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                set free 1
                foreach span [dict get $occupied $row] {
                    if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} { set free 0; break }
                }
                if {$free} { set found $candidate; break }
            }
            if {$found ne ""} break
        }
        if {$found ne ""} {
            set cost [expr {abs($found + $width / 2 - $x) + $rank * 2 * $dbu}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $found] }
        }
        incr rank
    }
    if {$best eq ""} { error "no room for [$inst getName]" }
    lassign $best cost row found
    $inst setOrient [$row getOrient]
    $inst setLocation $found [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend occupied $row [list $found [expr {$found + $width}]]
}

set occupied {}
set row_at {}
foreach row [$block getRows] {
    dict set occupied $row {}
    dict set row_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[dict exists $row_at [$cell yMin]]} { dict lappend occupied [dict get $row_at [$cell yMin]] [list [$cell xMin] [$cell xMax]] }
}

dict for {channel inst} $partitions {
    set box [$inst getBBox]
    set edge [expr {$channel % 2 == 0 ? [$box yMax] : [$box yMin]}]
    set strip {}
    foreach row [$block getRows] {
        set distance [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $edge)}]
        if {$distance < [um $port_region_depth]} { lappend strip [list $row $distance] }
    }
    set rows [lmap entry [lsort -integer -index 1 $strip] {lindex $entry 0}]
    lassign [port_cells $inst] clamps registers
    foreach entry [lsort -integer -index 1 $clamps] { place_near {*}$entry $rows }
    foreach entry [lsort -integer -index 1 $registers] { place_near {*}$entry [lrange $rows 2 end] }
    puts "Channel $channel: [llength $clamps] clamps and [llength $registers] port registers placed at its pin edge"
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

write_stage 2_floorplan
