include = "signoff/bpp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/bpp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bpp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and are stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion and release, retimed by bpp_reset_sync in the core domain; hresetn is released synchronously to hclk and is timed as an input of fabric_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode each reset reaches its registers directly from the tester, which changes it only between shifts"

# hresetn is released synchronously to hclk, as AMBA AHB requires, so it takes the AHB-Lite input budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync"]
reason = "released core reset sampled in fabric_clk through bpp_sync, so that the bridge answers with ERROR while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request"]
reason = "request level from fabric_clk into core_clk through bpp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.acknowledge"]
reason = "acknowledge level from core_clk into fabric_clk through bpp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.register_address", "u_ahb_bridge.register_write", "u_ahb_bridge.register_write_data"]
reason = "address, direction and write data held in fabric_clk while the request is up, read in core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.read_data"]
reason = "read data held in core_clk while the acknowledge is up, read in fabric_clk only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats every burst kind, protection level and sequential or non-sequential transfer alike, so these AHB-Lite inputs are not decoded"
