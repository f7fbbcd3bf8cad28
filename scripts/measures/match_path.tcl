source $::env(FLOW_DIR)/common/open.tcl
open_stage $::env(BUILD_DIR)/6_place.odb
estimate_parasitics -placement

# MATCH AND LIST UPDATE
# The flat netlist names each table register after the wire it drives, so the head, valid and
# mask registers of every list go by the channel's list_* wires.
set match_flops [get_cells -quiet {u_table.match_q*}]
set update_flops [get_cells -quiet {u_table.tail_q* list_head* list_valid* list_mask* list_write*}]
if {[llength $match_flops] == 0 || [llength $update_flops] == 0} {
    puts "match_path FAIL: no match or list registers in [file tail $::env(BUILD_DIR)]"
    exit 1
}
set match_pins [get_pins -of_objects $match_flops -filter "direction == output"]
set update_pins [get_pins -of_objects $update_flops -filter "direction == input"]

puts "MATCH from match_q to the list registers"
report_checks -path_delay max -from $match_pins -to $update_pins -format end -group_path_count 5
report_checks -path_delay max -from $match_pins -to $update_pins -fields {fanout cap slew}

puts "MATCH any start to the list registers"
report_checks -path_delay max -to $update_pins -format end -group_path_count 5

puts "MATCH key compare into match_q"
report_checks -path_delay max -to [get_pins -of_objects $match_flops -filter "direction == input"] \
    -format end -group_path_count 3

puts "MATCH worst slack [format %.1f [sta::worst_slack -max]] ps"
