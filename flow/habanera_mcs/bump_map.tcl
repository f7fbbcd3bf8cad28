source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# GRID
# Columns follow the partitions' west edges. The rows are on the bump pitch from the spine's
# centre line, as far as a whole pad fits on the die.
set columns {}
set south_top 0.0
set north_bottom $die_top
set partition_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set box [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    foreach offset $bump_columns { lappend columns [expr {$west + $offset}] }
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    lappend partition_rows [list $low $high]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, $high)}]
    } else {
        set north_bottom [expr {min($north_bottom, $low)}]
    }
}
set columns [lsort -real -unique $columns]
set centre [expr {($south_top + $north_bottom) / 2}]
set rows {}
for {set k -10} {$k <= 10} {incr k} {
    set y [expr {$centre + $k * $bump_pitch}]
    if {$y - $pad_size / 2 >= $die_bottom && $y + $pad_size / 2 <= $die_top} { lappend rows [list $k $y] }
}

# NETS AND FEED POINTS
# Power and ground alternate along rows and columns, with power at the first column of the
# spine's row. Each bump feeds every M9 strap of its net whose centre line lies under its pad, from the
# partition grid over a partition and from the spine grid elsewhere.
proc straps_under_pad {strap net x pad_size} {
    set centres {}
    dict with strap {
        set index [lsearch $nets $net]
        set first [expr {$offset + $index * ($width + $spacing)}]
        set reach [expr {$pad_size / 2 - 0.01}]
        set k [expr {int(ceil(($x - $reach - $first) / $pitch))}]
        for {set centre [expr {$first + $k * $pitch}]} {$centre <= $x + $reach} {set centre [expr {$centre + $pitch}]} {
            lappend centres $centre
        }
    }
    return $centres
}

set points {VDD {} VDD_SW {} VSS {}}
foreach row $rows {
    lassign $row k y
    set over_partition 0
    foreach range $partition_rows {
        if {$y > [lindex $range 0] && $y < [lindex $range 1]} { set over_partition 1 }
    }
    set m9 [dict get [expr {$over_partition ? $partition_straps : $spine_straps}] M9]
    set index 0
    foreach x $columns {
        if {($k + $index) % 2 == 0} {
            set net [expr {$over_partition ? "VDD_SW" : "VDD"}]
        } else {
            set net VSS
        }
        set straps [straps_under_pad $m9 $net $x $pad_size]
        if {[llength $straps] == 0} { error "no M9 strap of $net under the pad at $x $y" }
        foreach strap $straps {
            foreach dy [list [expr {-$feed_spacing}] 0 $feed_spacing] {
                dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
            }
        }
        incr index
    }
}

set file [open $::env(FLOW_DIR)/habanera_mcs/bumps.toml w]
set die_size [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $file "# Written by flow/habanera_mcs/bump_map.tcl for a die of $die_size um ([llength $rows] rows of [llength $columns] bumps)."
puts $file "# Each entry is a feed point on an M9 strap under a bump's pad: layer, x and y in um."
puts $file {[power]}
dict for {net list} $points {
    puts $file "sources.$net = \["
    foreach chunk [lmap {a b c} $list {list $a $b $c}] { puts $file "    [join [lsearch -all -inline -not $chunk {}] {, }]," }
    puts $file "\]"
}
close $file
puts "[llength $rows] rows at [lmap row $rows {format %.3f [lindex $row 1]}], columns $columns"
