# Units are ps and fF, as in the kit's Liberty.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks mclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {mclk pclk}]
set_clock_transition 20 [get_clocks {mclk pclk}]

# The partitions' timing views carry no OCV derate on their own clock trees, which flat timing
# applies. Behind the clock pin the partition's tree reaches 282 ps at SS and 196 ps at FF
# (make partition-tree). At the partitions' clock pins setup gets 5% of the SS tree on top of the
# clock's 35 ps, and hold 5% of the FF tree on top of its 10 ps. A pin's uncertainty replaces the
# clock's for both checks there, so both are given; only mclk reaches these pins
# (make pin-uncertainty).
set_clock_uncertainty -setup 50 [get_pins u_chan_*/clk]
set_clock_uncertainty -hold 20 [get_pins u_chan_*/clk]

# MODE
# Scan enable and test mode are held high through every shift cycle.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set hub_inputs [get_ports {l2_*_req_valid l2_*_req_data* ch*_credit}]
set hub_outputs [get_ports {l2_*_req_ready ch*_cmd*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set mclk_scan_in {}
set mclk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend mclk_scan_in "scan_in\[$chain\]"
    lappend mclk_scan_out "scan_out\[$chain\]"
}
set mclk_scan_in [get_ports $mclk_scan_in]
set mclk_scan_out [get_ports $mclk_scan_out]
set pclk_scan_in [get_ports {scan_in[35]}]
set pclk_scan_out [get_ports {scan_out[35]}]
set async_inputs [get_ports {mclk_rst_n pclk_rst_n pwr_good}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {mclk pclk l2_* ch*_credit apb_p* scan_in* scan_en test_mode mclk_rst_n pclk_rst_n pwr_good}]
set_load 4 [all_outputs]

# HUB PORTS
set mclk_outside [at_mean_arrival mclk]
set_input_delay {*}$mclk_outside -max 5000 $hub_inputs
set_input_delay {*}$mclk_outside -min 0 $hub_inputs
set_output_delay {*}$mclk_outside -max 5000 $hub_outputs
set_output_delay {*}$mclk_outside -min 0 $hub_outputs

# APB PORTS
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# SCAN PORTS
set_input_delay {*}$mclk_outside -max 5000 $mclk_scan_in
set_input_delay {*}$mclk_outside -min 0 $mclk_scan_in
set_output_delay {*}$mclk_outside -max 5000 $mclk_scan_out
set_output_delay {*}$mclk_outside -min 0 $mclk_scan_out
set_input_delay {*}$pclk_outside -max 5000 $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max 5000 $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_out

# ASYNCHRONOUS PORTS
# The resets and pwr_good enter through synchronizers; each is bounded by one mclk period so
# that it reaches its synchronizer in one cycle. Test mode holds pwr_off_req low, so it has no path.
set_max_delay 1142.8 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# CLOCK CROSSINGS
# The APB handshake crosses between pclk and mclk through synchronizers, with address and data
# held stable while the request is up, so each crossing is bounded by one mclk period and has no hold check.
set_max_delay 1142.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks mclk]
set_max_delay 1142.8 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pclk]
