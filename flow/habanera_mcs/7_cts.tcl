source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
source $::env(FLOW_DIR)/habanera_mcs/isolation.tcl

# READ
# SLVT cells are read for timing repair and kept out of the tree.
define_corners slow fast
foreach corner {slow fast} {
    read_libraries $corner {LVT SLVT}
    read_liberty -corner $corner build/$partition/views/${partition}_$corner.lib
}
read_db $::env(BUILD_DIR)/6_place.odb
read_lef $slvt_lef
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source $::env(FLOW_DIR)/habanera_mcs/rc.tcl
set_dont_use $dont_use
set_dont_use [get_lib_cells */$slvt_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_isolation_inputs

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {round($value * $::dbu)} }

# MCLK TRUNK
# The tree builder would root mclk at the middle of its sinks, 200 um of bare wire from the west
# pin, and cannot see the partitions' latency behind their clock gates. So the trunk is laid here:
# buffers along the spine's centre line from the pin to the middle, then a binary tree to one tap
# for each column of partitions, which drives the column's two partition clock gates. The spine's
# registers hang on a second branch from the middle.
proc add_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $output
}

set spine [lindex [[$block findRegion spine] getBoundaries] 0]
set trunk_y [expr {([$spine yMin] + [$spine yMax]) / 2.0 / $dbu}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Partition clock gates by column, west to east.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set column [expr {int([[$inst getBBox] xMin] / [um $partition_pitch])}]
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend columns $column [$iterm getInst] }
    }
}
set columns [lmap column [lsort -integer [dict keys $columns]] {
    set gates [dict get $columns $column]
    set x [expr {([::tcl::mathop::+ {*}[lmap gate $gates {lindex [$gate getLocation] 0}]]) / double([llength $gates]) / $dbu}]
    list $x $gates
}]

# Every sink leaves the pin's net. The spine's registers return on their own branch below.
set gates [concat {*}[lmap column $columns {lindex $column 1}]]
foreach gate $gates { $gate swapMaster [[ord::get_db] findMaster $partition_clock_gate] }
set mclk [[$block findBTerm mclk] getNet]
set registers {}
foreach iterm [$mclk getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getInst] ni $gates} { lappend registers $iterm }
    $iterm disconnect
}

set index 0
set net $mclk
for {set x $core_west} {$x < $middle} {set x [expr {$index * $trunk_step}]} {
    set net [add_clock_buffer mclk_trunk_$index $trunk_buffer $net $x $trunk_y]
    incr index
}
set centre [add_clock_buffer mclk_trunk_$index $trunk_buffer $net $middle $trunk_y]

proc branch {input columns} {
    set half [expr {[llength $columns] / 2}]
    foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
        set x [expr {[::tcl::mathop::+ {*}[lmap column $part {lindex $column 0}]] / [llength $part]}]
        set net [add_clock_buffer mclk_tap_[incr ::taps] $::trunk_buffer $input $x $::trunk_y]
        if {[llength $part] == 1} {
            foreach gate [lindex $part 0 1] { [$gate findITerm CLK] connect $net }
        } else {
            branch $net $part
        }
    }
}
set taps 0
branch $centre $columns

set register_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] mclk_registers]
set register_net [odb::dbNet_create $block mclk_registers_clock]
$register_net setSigType CLOCK
[$register_root findITerm A] connect $centre
[$register_root findITerm Y] connect $register_net
$register_root setLocation [um $middle] [um $trunk_y]
$register_root setPlacementStatus PLACED
foreach iterm $registers { $iterm connect $register_net }
puts "mclk trunk: [expr {$index + 1}] buffers to the middle, $taps in the partition branch,\
    [llength $registers] sinks on the register branch"

# CLOCK TREE
# Trees for the register branch and for pclk. The trunk is left as laid.
set_wire_rc -clock -layer $clock_wire_layer
# The builder's own choice of cluster size and diameter left a flop 90 um from its leaf buffer
# (run 8), whose clock pin then read 87 ps of slew, so both are given, and long clock wires are
# repaired after the tree.
clock_tree_synthesis -clk_nets [list mclk_registers_clock pclk] -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
    -repair_clock_nets

# BRANCH SINKS
# The builder can hang a register straight on a branch net among leaf buffers. In run 13 one such
# register sat 25 um from the branch's driver and read 61.4 ps of clock slew at TT against 60. A
# register on a net that also drives clock buffers moves to the nearest leaf of the same clock.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

proc hang_branch_registers {} {
    set block [ord::get_db_block]
    set leaves {}
    set stray {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] in $::clock_buffers} {
                # The builder's dummy loads drive nothing.
                if {[[$inst findITerm Y] getNet] ne "NULL"} { incr buffers }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {$buffers == 0 && [llength $registers] > 0} {
            dict lappend leaves [clock_root $net] $net
        } elseif {$buffers > 0} {
            foreach iterm $registers { lappend stray [list $iterm [clock_root $net]] }
        }
    }
    foreach entry $stray {
        lassign $entry iterm root
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        set best 1e30
        foreach leaf [dict get $leaves $root] {
            foreach driver [$leaf getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [[$driver getInst] getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best} { set best $distance; set nearest $leaf }
            }
        }
        puts "[[$iterm getInst] getName] moves from [[$iterm getNet] getName] to [$nearest getName],\
            [format %.1f [expr {$best / double([$block getDefUnits])}]] um from its leaf buffer"
        $iterm disconnect
        $iterm connect $nearest
    }
    return [llength $stray]
}

puts "Moved [hang_branch_registers] registers from branch nets to leaves"

# LEAF SPLIT
# The builder still gave one leaf buffer two groups of sinks 60 um apart, and 26 leaves spanned
# more than 40 um, the worst reading 67 ps of clock slew at SS before routing. A leaf whose sinks
# span more than leaf_span um in x is split at its widest gap. The group away from the buffer
# gets a buffer of the same kind, driven from the same net, and each buffer moves to the middle
# of its group.
proc centroid {entries} {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign [[[lindex $entry 1] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
}

proc split_wide_leaves {span_limit} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set splits 0
    for {set pass 0} {$pass < 5} {incr pass} {
        set found 0
        foreach net [$block getNets] {
            if {![string match clknet_*leaf* [$net getName]]} continue
            set driver ""
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
            }
            if {$driver eq "" || [llength $sinks] < 2 || [$driver findITerm A] eq "NULL"} continue
            set sorted [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [[$iterm getInst] getLocation] 0] $iterm }]]
            set low [lindex $sorted 0 0]
            set high [lindex $sorted end 0]
            if {$high - $low <= $span_limit * $dbu} continue
            set gap 0
            set cut 1
            for {set k 1} {$k < [llength $sorted]} {incr k} {
                set width [expr {[lindex $sorted $k 0] - [lindex $sorted [expr {$k - 1}] 0]}]
                if {$width > $gap} { set gap $width; set cut $k }
            }
            set west [lrange $sorted 0 [expr {$cut - 1}]]
            set east [lrange $sorted $cut end]
            set driver_x [lindex [$driver getLocation] 0]
            set far_west [expr {abs($driver_x - [lindex $west end 0]) > abs($driver_x - [lindex $east 0 0])}]
            set moved [expr {$far_west ? $west : $east}]
            set kept [expr {$far_west ? $east : $west}]
            lassign [centroid $kept] x y
            $driver setLocation $x $y
            set name [$driver getName]_split_$splits
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set output [odb::dbNet_create $block ${name}_clock]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            [$buffer findITerm Y] connect $output
            foreach entry $moved {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation {*}[centroid $moved]
            $buffer setPlacementStatus PLACED
            incr splits
            incr found
        }
        if {$found == 0} break
    }
    return $splits
}

puts "Split [split_wide_leaves $leaf_span] clock leaves wider than $leaf_span um"
global_connect
detailed_placement

# REGISTER BRANCH DELAY
# Delay buffers go in at the head of the register branch until the spine's registers are clocked
# with the partitions' registers, at the mean of each, by the slow corner. A partition's own
# latency is the middle of its view's clock tree path delays.
set view [open build/$partition/views/${partition}_slow.lib]
set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} [read $view]]
close $view
set internal [expr {([lindex $paths 1] + [lindex $paths 3]) / 2}]

proc mean {values} { expr {[::tcl::mathop::+ {*}$values] / double([llength $values])} }
proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
proc latency_gap {internal} {
    set spine [lmap pin [all_registers -clock_pins -clock [get_clocks mclk]] { arrival [get_full_name $pin] }]
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::partition} {
            lappend partitions [expr {[arrival [$inst getName]/clk] + $internal}]
        }
    }
    list [mean $spine] [mean $partitions]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set delays 0
while 1 {
    estimate_parasitics -placement
    lassign [latency_gap $internal] spine_latency partition_latency
    puts "mclk latency with $delays delay buffers: spine registers [format %.1f $spine_latency] ps,\
        partition registers [format %.1f $partition_latency] ps"
    if {$partition_latency - $spine_latency < 10.0 || $delays >= 30} break
    set head [[$register_root findITerm A] getNet]
    set net [add_clock_buffer mclk_delay_$delays $delay_buffer $head $middle $trunk_y]
    [$register_root findITerm A] disconnect
    [$register_root findITerm A] connect $net
    incr delays
}
global_connect
detailed_placement

# TIMING REPAIR
# The SDC is read again with the tree built, so that port budgets count from the registers' mean
# clock arrival.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "Before repair at $corner: setup WNS [sta::worst_slack -corner $corner -max] ps,\
        hold WNS [sta::worst_slack -corner $corner -min] ps"
}
repair_timing_corners $hold_margin 0 $repair_slew_margin $repair_cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_isolation_inputs

report_clocked 7_cts placement
write_stage 7_cts
