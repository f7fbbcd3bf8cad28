yosys read_verilog -sv -lib $::env(BOXES)
yosys read_slang {*}$::env(RTL_FILES) --top mcs_channel --ignore-assertions
yosys hierarchy -top mcs_channel
yosys proc
yosys flatten
yosys opt_clean

# FREE STATE
# Flops behind a clock gate are deleted, so their outputs may take any value in every cycle.
# Every other flop starts from any value.
yosys select -set main {t:$dff} w:clk {%co1:+[CLK]} %i
yosys delete {t:$dff} @main %d t:ICGx1_ASAP7_75t_L t:fakeregfile_128x64
yosys select -clear
yosys select -count {t:$dff}

# PICK AFTER A RESET EDGE
# rst_n_q low in the first step applies the reset at the edge into the second, where no column
# pick may start.
yosys sat -seq 2 -set-at 1 rst_n_q 0 -prove pick_go 0 -prove-skip 1 -show rst_n_q,pick_go -verify
