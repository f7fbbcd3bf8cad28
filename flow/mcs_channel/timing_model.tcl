source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/mcs_channel/settings.tcl
set corner $::env(CORNER)

# ONE CORNER
# A session with several corners gives every view the slow clock-to-output.
define_corners $corner
read_libraries $corner {LVT SLVT}
read_db $::env(BUILD_DIR)/10_final.odb

# The clock port's driving cell would otherwise be counted into every arc of the model.
set ::views_without_clock_driver 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
read_spef -corner $corner $::env(BUILD_DIR)/10_final.spef
set_propagated_clock [all_clocks]

# Without a driver the clock pin would switch in 0 ps. The top's clock gate and wire give the
# first tree buffer 24.6 ps at FF in flat timing, which 17.2 ps at the pin reproduces. The view's
# hold arcs at the inputs rise by about 3 ps with it.
set_input_transition 17.2 [get_ports clk]

file mkdir $::env(BUILD_DIR)/views
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(BUILD_DIR)/views/${design}_$corner.lib
