include = "signoff/rbw_filter.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/rbw_filter.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The routed 1.0 database is the start. Ports, pins, outline, the place of every old cell and the clock
# tree stay. The exceptions: the seven new flops and the leaf buffers that clock them join the tree, the
# spare flops are new sinks with a tied clock, and the 14 gates of the read multiplexer and the unit
# gate's enable that the patch replaces are removed. Filler and the decap moved aside for the spares are
# not counted by the check.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_reg_file.saturated*", "u_reg_file.input_saturated*", "u_block_writer.write_clipped*",
    "u_dechirp.sample_clipped*", "u_fft_engine.u_butterfly.result_clipped*", "u_fft_engine.u_butterfly.result_forward*",
    "eco_clock_leaf_*", "spare_*",
    "_18729_", "_18734_", "_34116_", "_34118_", "_34123_", "_34129_", "_34130_", "_34131_", "_34132_", "_34133_", "_34136_", "_34137_", "_34138_", "_34139_",
]
reason = "new flops and their leaf buffers, spare cells, and the gates that the patch removes"

# The plan of the patch: 77 cells of the patch (seven flops), at most four leaf buffers and 1,236 spare
# cells added, the patch's 14 gates removed and no old cell moved. The router takes 613 nets: 412 spare
# tie nets, 80 new nets of the patch and its leaf buffers, and 121 old nets, 105 of them with pins that
# the patch changes and the rest clock, scan and scan-enable branches. Held nets that cover the pins of a
# new cell with no open site within 40 um are routed again too (22 here). With the 14 nets of the removed
# gates that makes 649, and the bound leaves room for 31 more held nets.
[[goal]]
figure = "cells_added"
max = 1317

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 680

# the outline of release 1.0
[[goal]]
figure = "die_area_um2"
min = 2459049
max = 2459050

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout after global placement"

# scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 4.25]
output_ns = [0.0, 4.25]

# every port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# drivers and loads in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# register bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bus_request", "u_reg_file.bus_acknowledge", "u_reg_file.main_ready"]
reason = "request level into clk, acknowledge and main-domain ready levels into cfg_clk, each through a two-flop synchronizer"

# held words of the register bridge
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bus_address", "u_reg_bridge.bus_write", "u_reg_bridge.bus_write_data"]
reason = "address, write data and direction are loaded only while no transfer is outstanding and are read on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.bus_read_data"]
to = ["u_reg_bridge.reg_rdata"]
reason = "read data stands still from before the acknowledge rises until the request falls, and is captured on cfg_clk through a clock gate opened by the synchronized acknowledge"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_clk.stage1", "u_rst_sync_clk.stage2"]
modes = ["func"]
reason = "main reset asserts at once and is released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_sync_cfg.stage1", "u_rst_sync_cfg.stage2"]
modes = ["func"]
reason = "register port reset asserts at once and is released through the two-flop reset synchronizer on cfg_clk"

# the kit's extra rules too, about 18 minutes at this size
[decks]
extra_rules = true
