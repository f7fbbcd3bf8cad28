set design habanera_mcs
set partition mcs_channel

# FLOORPLAN
# Partitions sit on a 100 um pitch, two bump pitches, in two rows facing the spine.
set partition_pitch 100.0
set columns 4
set spine_height 40.0
set edge_margin 5.0                     ;# half a channel at each die edge
set spine_gap 0.54                      ;# free rows between the spine cells and a partition's pins
set core_margin 3.0                     ;# room at the die edge for the side pins' wires

# PINS
set hub_pin_layer M7
set side_pin_layer M4
set slot_margin 1.0
# Scan pins of the western partitions and the top's mclk chains are on the west edge, those of
# the eastern partitions and the pclk chain on the east edge, bits listed south to north.
set west_pins {mclk mclk_rst_n pwr_good pwr_off_req scan_en test_mode}
set west_scan_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 32 33 34}
set east_pins {pclk pclk_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
set east_scan_bits {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 35}

# PORT CELLS
set port_region_depth 5.4               ;# strip of the spine for clamps and command registers
set clamp_cell AND2x2_ASAP7_75t_L       ;# the RTL's isolation clamp, data on A
set hub_output_buffer BUFx12f_ASAP7_75t_L

# POWER GRID
# Straps by layer for each grid. Offsets are the first strap's centre from the die's west edge or
# the spine's south edge for the spine grid, and from each partition's lower left corner for the
# partition grid.
# They put every M9 strap of a bump's net under its pad and line up the VSS and VDD_SW straps of
# the two grids, so that they can be joined across the edges between them.
set rail_width 0.018
set rail_pitch 0.54
set spine_straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3 nets {VDD VSS}}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513 nets {VDD VSS}}
    M7 {width 0.544 spacing 1.956 pitch 10.0 offset 2.228 nets {VDD_SW VDD VSS}}
    M8 {width 1.96 spacing 3.04 pitch 10.0 offset 2.0 nets {VDD VSS}}
    M9 {width 1.96 spacing 3.04 pitch 10.0 offset 5.0 nets {VDD VSS}}
}
# Over the partitions M9 runs at half the spine's pitch, so that three VDD_SW or four VSS straps
# lie under each 16 um pad, and a second VDD_SW strap on M7 halves the run along each
# partition's M6 pins. With one strap under each VDD_SW pad, M8 and M9 at 1.6 um and one M7
# VDD_SW strap in 10 um, the switched rail dropped 2.38% (run 8). M8 and M9 are at most 2 um wide.
set partition_straps {
    M7 {width 0.544 spacing 4.456 pitch 10.0 offset 7.228 nets {VDD_SW VSS}}
    M8 {width 1.96 spacing 3.04 pitch 10.0 offset 2.0 nets {VDD_SW VSS}}
    M9 {width 1.46 spacing 1.04 pitch 5.0 offset 10.0 nets {VDD_SW VSS}}
}
# The second M7 strap stands on the track that the spine's M7 leaves free, because VDD_SW straps
# on M7 are bridged across the spine. Run 10 put it on the spine's VDD track and shorted the rails.
set partition_extra_straps {
    M7 {width 0.544 spacing 0.0 pitch 10.0 offset 4.728 nets {VDD_SW}}
}
# Strap gaps bridged after the grids are built: net, layer and the longest gap in um. VDD_SW
# crosses the spine on M7 in the track that the spine grid leaves for it, and both nets cross
# the channels between partitions on M8.
set strap_joins {
    VSS M7 12.0
    VSS M9 12.0
    VSS M8 20.0
    VDD_SW M7 50.0
    VDD_SW M8 20.0
}

# BUMPS
set bump_pitch 50.0
set bump_columns {20.0 70.0}            ;# from each partition's west edge
set pad_size 16.0
set feed_spacing 6.0                    ;# between the feed points along a strap under a pad

# PLACEMENT
set place_density 0.35
set tap_distance 25

# SCAN
set scan_band 2.0                       ;# height of a band of rows that a chain snakes through
set mclk_chains {32 33 34}
set pclk_chains {35}

# CLOCK TREE
# The mclk trunk runs along the spine's centre line with a buffer every trunk_step um. The spine's
# registers hang on a branch delayed by a chain of delay_buffer cells, sized to the partitions'
# own latency.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 50.0
set partition_clock_gate ICGx4_ASAP7_75t_L   ;# drives a partition's clock pin of 16 fF
set delay_buffer BUFx4_ASAP7_75t_L
set sink_cluster_size 10
set sink_cluster_diameter 30            ;# um
set leaf_span 40.0                       ;# um, widest spread of one leaf buffer's sinks

# TIMING REPAIR
# Flat timing read hold 6 ps worse than the partitions' fast views (run 8), so the top repairs hold
# to 20 ps. Slew and capacitance are repaired to 20% below the limits before routing.
set hold_margin 20
# The estimates read the layer values fitted to a routed top's extraction (rc.tcl). On run 20's
# baseline databases, paths from scan inputs into partition pins still read up to 26 ps worse
# routed than at global route with those values (49 ps with the platform's), because the register
# tree and the long scan wires remain faster extracted. The global-route stage's repairs add this
# much hold uncertainty at the partitions' clock pins.
set partition_pin_hold_extra 26
set repair_slew_margin 20
set repair_cap_margin 20

# ROUTING
# M8 and M9 carry only the grid. M8 is still named as a signal layer for the global router, with
# no capacity, because it takes its topmost layer over a block as blocked when the layer below is
# obstructed. With M7 on top, no hub wire crossed a partition on M7 (run 12): they ran through the
# channels on M3 and M5, up to 200 um long, and five input ports broke the slew limit there. The
# detailed router stops at M7, since it put four short M8 wires beside south-edge pins (run 13).
set signal_layers M2-M8
set clock_layers M4-M7
set routing_adjustment 0.25
set grid_layer M8
set detail_top_layer M7
# Setup fell 24 ps from global route to the routed database (run 8).
set route_setup_margin 40
set route_iterations 64
