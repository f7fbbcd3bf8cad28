include = "signoff/mcs_channel.limits.toml"
design = "designs/mcs_channel.json"
patience = 2

[files]
synth = "build/mcs_channel/1_synth.v"
odb = "build/mcs_channel/10_final.odb"
gds = "build/mcs_channel/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcs_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_channel.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# PORT BUDGETS
# The partition's share of the boundary budget, as derived in the specification.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.7]
output_ns = [0.0, 0.79]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
