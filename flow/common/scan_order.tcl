# Scan flops grouped by the clock net at their CLK pin, which after clock tree synthesis is the
# net of one leaf buffer. Returns a dict from net name to flops.
proc leaf_groups {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return $groups
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_center {flops} {
    set x 0
    set y 0
    foreach inst $flops {
        lassign [inst_center $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Splits the leaf groups into count chains of equal length (within one). Groups are taken whole
# in order of their centre's x, and only a group at the boundary between two chains is split.
proc split_leaf_chains {groups count} {
    set located {}
    dict for {net flops} $groups {
        lappend located [list $flops {*}[group_center $flops]]
    }
    set flops {}
    foreach entry [lsort -integer -index 1 $located] {
        set members [lsort -integer -index 1 [lmap inst [lindex $entry 0] { list $inst {*}[inst_center $inst] }]]
        lappend flops {*}[lmap member $members { lindex $member 0 }]
    }
    set chains {}
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend chains [lrange $flops $first $last]
    }
    return $chains
}

# Orders one chain leaf by leaf. The leaf groups follow a U through their centres, north through
# the west half in bands of band um and back south through the east half, so that the chain
# starts and ends at the pin edge. Inside a group each flop is followed by its nearest neighbour.
proc order_by_leaf {chain band} {
    set block [ord::get_db_block]
    set band [expr {round($band * [$block getDefUnits])}]
    set located {}
    dict for {net flops} [leaf_groups $chain] {
        lappend located [list $flops {*}[group_center $flops]]
    }
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set groups {}
    foreach side {west east} part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] {
        set rows {}
        foreach entry $part { dict lappend rows [expr {[lindex $entry 2] / $band}] $entry }
        set keys [lsort -integer [dict keys $rows]]
        if {$side eq "east"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} { set row [lreverse $row] }
            foreach entry $row { lappend groups [lindex $entry 0] }
            set flip [expr {!$flip}]
        }
    }

    # NEAREST NEIGHBOUR INSIDE EACH GROUP
    set order {}
    set here [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
    if {[llength $groups] > 0} { set here [group_center [lindex $groups 0]] }
    foreach flops $groups {
        set left [lmap inst $flops { list $inst {*}[inst_center $inst] }]
        while {[llength $left] > 0} {
            set best 0
            set best_distance -1
            set index 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set entry [lindex $left $best]
            lappend order [lindex $entry 0]
            set here [lrange $entry 1 2]
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# The net that carries a scan input into the core, behind the port's input buffer if it has one.
proc scan_head_net {port} {
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# The input pin that feeds a scan output, that of the port's output buffer if it has one.
proc scan_tail_pin {port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            return [$inst findITerm A]
        }
    }
    return $port
}

# Removes buffers and inverters whose output nets lost their last load, and the nets, back toward
# the driver. Flops and other logic are never removed.
proc remove_unloaded {nets} {
    set removed 0
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]] > 0} continue
            set driver ""
            set loaded 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { set loaded 1 }
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$loaded} continue
            if {$driver eq ""} {
                odb::dbNet_destroy $net
                continue
            }
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL" && $input ni $next} { lappend next $input }
        }
        set nets $next
    }
    return $removed
}

# Links the flops of one chain again, from the net behind scan_in to the pin that feeds scan_out,
# and returns the nets that lost a scan load. A chain never ends on a flop named in avoid.
proc restitch_chain {chain scan_in scan_out {avoid {}}} {
    set block [ord::get_db_block]
    set last [lindex $chain end]
    if {[$last getName] in $avoid} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    set released {}
    set previous [scan_head_net [find_port $scan_in]]
    foreach inst $chain {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne "NULL" && $old ne $previous} {
            $pin disconnect
            lappend released $old
        }
        if {$old ne $previous} { $pin connect $previous }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set tail [scan_tail_pin [find_port $scan_out]]
    set old [$tail getNet]
    if {$old ne $previous} {
        $tail disconnect
        $tail connect $previous
        if {$old ne "NULL"} { lappend released $old }
    }
    return $released
}
