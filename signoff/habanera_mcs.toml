include = ["signoff/habanera_mcs.limits.toml", "flow/habanera_mcs/bumps.toml"]
design = "designs/habanera_mcs.json"
patience = 4

[files]
synth = "build/habanera_mcs/1_synth.v"
odb = "build/habanera_mcs/10_final.odb"
gds = "build/habanera_mcs/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/habanera_mcs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/habanera_mcs.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

[[macro]]
name = "mcs_channel"
lef = "build/mcs_channel/views/mcs_channel.lef"
gds = "build/mcs_channel/10_final.gds"
lib = { slow = "build/mcs_channel/views/mcs_channel_slow.lib", typical = "build/mcs_channel/views/mcs_channel_typical.lib", fast = "build/mcs_channel/views/mcs_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "the regulator's power-good is an outside asynchronous pin"

# DRIVERS AND LOADS
# The hub and the APB master are adjacent, so every port is driven by a BUFx4 and loaded by 4 fF.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# COVERAGE
[[coverage.exclude]]
module = "mcs_power_seq"
text = ["default: begin"]
reason = "the state register takes only the seven sequencer codes, and no input leads to code 7"
