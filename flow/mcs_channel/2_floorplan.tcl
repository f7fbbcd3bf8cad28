source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/mcs_channel/settings.tcl

# READ NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow
read_libraries slow
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORE HEIGHT
# The outline is fixed, and utilization follows from the netlist. Flops are counted at the area
# of their scan twin, which they become before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_twin $master] ne "NULL"} { set master [scan_twin $master] }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "Synthesized area with scan flops [format %.1f $cell_area] um2, core height $core_height um,\
    [format %.1f [expr {100.0 * $cell_area / $core_height / $die_width}]]% of the core"

set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 $core_margin $die_width [expr {$core_margin + $core_height}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# SRAMS
# Both sit in the corners away from the pin edge. The macro's pins are on its west edge, so the
# west copy is mirrored to face them east, toward the logic between the two.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]]
if {[llength $srams] != 2} { error "expected two $sram_master instances, found [llength $srams]" }
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set sram_bottom [expr {[$core yMax] - $sram_height}]
foreach sram $srams orient {MY R0} x [list [$core xMin] [expr {[$core xMax] - $sram_width}]] {
    $sram setOrient $orient
    $sram setLocation $x $sram_bottom
    $sram setPlacementStatus FIRM
    puts "[$sram getName] at [expr {$x / double($dbu)}] [expr {$sram_bottom / double($dbu)}] $orient"
}

# PINS
# Every signal pin is on the south edge, which faces the spine, in the order in which the top
# drives them. Tracks under the M5 straps are skipped.
set ordered {}
foreach pattern $pin_groups { lappend ordered {*}[ordered_ports $pattern] }
set all_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[llength $ordered] + 1 != [llength $all_ports] || [lsort [list $clock_pin {*}$ordered]] ne $all_ports} {
    error "pin groups and the clock pin do not cover the ports exactly once"
}

set track_pitch 0.048
set track_offset 0.012
set keepout {}
dict with m5_strap {
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        lappend keepout [list [expr {$x - 0.1}] [expr {$x + 2 * $width + $spacing + 0.1}]]
    }
}
set tracks {}
for {set x $track_offset} {$x < $die_width} {set x [expr {$x + $track_pitch}]} {
    if {$x < $pin_margin || $x > $die_width - $pin_margin} continue
    set free 1
    foreach range $keepout {
        if {$x > [lindex $range 0] && $x < [lindex $range 1]} { set free 0 }
    }
    if {$free} { lappend tracks $x }
}

# The clock pin takes the free track nearest the middle, so that the tree starts from the centre of
# the edge, and its neighbours stay empty.
set clock_x [lindex $tracks 0]
foreach x $tracks {
    if {abs($x - $die_width / 2) < abs($clock_x - $die_width / 2)} { set clock_x $x }
}
place_pin -pin_name $clock_pin -layer $pin_layer -location "$clock_x 0.1" -pin_size {0.024 0.2} -force_to_die_boundary
puts "Clock pin $clock_pin at $clock_x um"
set tracks [lmap x $tracks { if {abs($x - $clock_x) > $clock_pin_clearance} { set x } else continue }]

set count [llength $ordered]
if {$count > [llength $tracks]} { error "$count pins for [llength $tracks] free tracks" }
set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
set index 0
foreach name $ordered {
    set x [lindex $tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name $name -layer $pin_layer -location "$x 0.1" -pin_size {0.024 0.2} -force_to_die_boundary
    incr index
}

# TAPS
# Rows are cut back from each macro by its halo, wider on the pin side. The outer sides are flush
# with the core edge, so no short row is left without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_pin_halo -halo_width_y $sram_edge_halo

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

write_stage 2_floorplan
