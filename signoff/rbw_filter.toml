include = "signoff/rbw_filter.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rbw_filter.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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

# runs beside the twelve of the design description, from the further cases of the same set; they
# count for coverage and mutants
[[extra_bench]]
top = "rbw_filter_tb"
files = ["tb/rbw_filter_tb.sv"]
plusargs = ["+test=lossflush +cases=tests/extra/125mhz"]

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

# release 1.4c: 1.4's grade and latency in the compact L, whose box is frozen, and sign-off's power at
# 125 MHz no higher than 1.3's 7.885 mW scaled to 125 MHz, plus 3%
[[goal]]
figure = "period_clk_ns"
max = 8.0

[[goal]]
figure = "bench_block_cycles"
min = 5632
max = 5632

[[goal]]
figure = "die_area_um2"
min = 2115630
max = 2115631

[[goal]]
figure = "power_mw"
max = 8.64
