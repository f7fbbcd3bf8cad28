yosys -import
source $::env(FLOW_DIR)/common/platform.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set libs [corner_libs slow]
set period 1142.8

# READ
foreach lib $libs { read_liberty -lib $lib }
set slang_args [list --top $level --ignore-assertions --keep-hierarchy]
if {$level eq "habanera_mcs"} { lappend slang_args --blackboxed-module mcs_channel }
read_slang {*}$::env(RTL_FILES) {*}$slang_args
hierarchy -check -top $level
setattr -set keep 1 t:*_ASAP7_75t_*

# UNIT BOUNDARIES
# Each instance of a project module directly below the level's top stays a module of its own, so
# that stat counts it. Everything below a unit is flattened into it, as the flow flattens the level.
# Logic that would cross a unit boundary in the flat flow is not optimized across it here.
tee -q -o $out/${level}_units.txt select -list $level/t:mcs_*
setattr -set keep_hierarchy 1 $level/t:mcs_*
if {$level eq "habanera_mcs"} { setattr -unset keep_hierarchy $level/t:mcs_channel }

# GENERIC SYNTHESIS
# The flow's own recipe from here on, with flatten stopping at the unit boundaries.
synth -flatten -top $level -run :fine -extra-map +/choices/kogge-stone.v
synth -top $level -run fine: -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt_clean -purge
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# MAPPING
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc -script $::env(FLOW_DIR)/common/abc_delay.script {*}$liberty_args {*}$dont_use_args -D $period

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge
check -assert

# REPORT
tee -o $out/${level}_stat.txt stat {*}$liberty_args
tee -q -o $out/${level}_stat.json stat -json
