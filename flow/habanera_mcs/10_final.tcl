source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/habanera_mcs/settings.tcl
open_clocked_stage $::env(BUILD_DIR)/9_eco.odb build/$partition/views/${partition}_%s.lib
set_propagated_clock [all_clocks]
set build $::env(BUILD_DIR)

# FILL
# Every gap in the rows is filled, beside the taps. The placer takes fill of the threshold voltage
# of a gap's neighbours, so SLVT fill joins the LVT.
filler_placement [concat $fill_cells [string map {_75t_L _75t_SL} $fill_cells]]
check_placement -verbose
global_connect

# NET NAMES
# A net named like an instance makes the Verilog netlist unreadable. The top's own clock
# buffers drove such nets before their names were changed, so any left get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} { $net rename ${name}_net }
}

# DATABASE, DEF AND NETLISTS
# Extraction drops the router's patches, so the database and DEF are written first.
write_stage 10_final
write_pictures 10_final [list $tech_lef $cell_lef $slvt_lef build/$partition/views/$partition.lef]
set physical [lmap master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} { set name } else continue
}]
write_verilog -remove_cells $physical $build/10_final.v
write_verilog -include_pwr_gnd $build/10_final_power.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/10_final.spef
# The SDC is read again on the extracted parasitics, where it picks the reference register of its
# port budgets as sign-off does, and the SPEF once more for the SDC's port loads.
foreach corner {slow fast} { read_spef -corner $corner $build/10_final.spef }
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} { read_spef -corner $corner $build/10_final.spef }

report_clocked 10_final spef
