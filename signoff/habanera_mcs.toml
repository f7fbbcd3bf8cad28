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

[[crossing]]
scheme = "synchroniser"
from = ["apb_req", "apb_ack", "apb_link_up", "apb_link_seen"]
reason = "request and acknowledge of the APB handshake between pclk and mclk, the mclk side's link status and the pclk side's copy of it"

[[crossing]]
scheme = "qualified"
from = ["hold_addr", "hold_wdata", "hold_write"]
reason = "loaded by pclk as the request rises and held until the next request; mclk reads them after the request's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["resp_rdata", "resp_error"]
reason = "loaded by mclk as the acknowledge rises and held until the next request; pclk reads them after the acknowledge's synchroniser"

[[crossing]]
scheme = "reset"
from = ["mclk_rst_n"]
to = ["u_mclk_reset_sync.meta", "u_mclk_reset_sync.release_n"]
reason = "asserted asynchronously and released through the mclk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n"]
to = ["u_pclk_reset_sync.meta", "u_pclk_reset_sync.release_n"]
reason = "asserted asynchronously and released through the pclk reset synchroniser"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset of the APB address is not decoded"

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
