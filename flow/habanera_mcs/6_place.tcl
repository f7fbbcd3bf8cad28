source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
source $::env(FLOW_DIR)/habanera_mcs/isolation.tcl
open_stage $::env(BUILD_DIR)/5_global_place.odb build/$partition/views/${partition}_slow.lib
source $::env(FLOW_DIR)/habanera_mcs/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
keep_isolation_inputs

# ELECTRICAL REPAIR
# Outputs and the address map's registers drive wires of up to 110 um, whose routed slew came out
# above the estimate (run 8). A second pass repairs them with a margin below the limits.
estimate_parasitics -placement
repair_design_with_test_pins 1
repair_design_with_test_pins 0 $repair_slew_margin $repair_cap_margin
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# HUB OUTPUT DRIVERS
# Each hub output crosses a partition to its pin on the south edge, where no cell can stand, and
# the routed wire came out at about 45 ohm/um. In run 10 four BUFx2 drivers of l2_*_req_ready
# still gave up to 0.43 ns at the pin after the ECO, so every hub output gets a strong driver.
set block [ord::get_db_block]
set hub_driver [[ord::get_db] findMaster $hub_output_buffer]
set resized 0
foreach bterm [$block getBTerms] {
    if {![string match {l2_*_req_ready} [$bterm getName]] && ![string match {ch*_cmd*} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst swapMaster $hub_driver
            incr resized
        }
    }
}
puts "Hub output drivers sized to $hub_output_buffer: $resized"

# LEGALIZE
# The port cells held fixed through global placement may now move to make room for repairs.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_isolation_inputs

report_placed 6_place
write_stage 6_place
write_pictures 6_place [list $tech_lef $cell_lef build/$partition/views/$partition.lef]
