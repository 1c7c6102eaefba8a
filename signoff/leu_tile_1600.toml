# ============================================================================
# leu_tile_1600.toml : sign-off of the 1600 MHz grade
# ============================================================================
include = "signoff/leu_tile_1600.limits.toml"
design  = "build/grade_1600/design.json"
patience = 3

[files]
synth = "build/grade_1600/synth/leu_tile.v"
def   = "build/grade_1600/pnr/6_final.def"
gds   = "build/grade_1600/pnr/6_final.gds"

# The grade drops into release 1.1's place in the chip, so its ports, pin
# shapes, pin order and outline are those of release 1.1's final DEF. Its
# cells, wires and clock tree are its own.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/leu_tile_1600.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/leu_tile_1600.shift.sdc"]

# Clocks and ports beyond the specification's named ones
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Memories with the project's behavioural models
[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# Link PHY, a black box
[[macro]]
name  = "link_phy"
lef   = "views/link_phy.lef"
lib   = { slow = "views/link_phy_ss.lib", typical = "views/link_phy_tt.lib", fast = "views/link_phy_ff.lib" }
model = ["views/link_phy_model.sv"]

# Scan added in the layout
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Reserved register bits
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers use write data bits 10:0 only; bits 31:11 are reserved and ignored on write"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.host_request_q", "u_register_port.main_ack_q"]
reason = "four-phase request and acknowledge between hclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.addr_q", "u_register_port.wdata_q", "u_register_port.write_q"]
reason = "request fields held in hclk registers from capture until the main domain has made the access, used only under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.main_rdata_q"]
to     = ["u_register_port.host_rdata_q"]
reason = "read data held in a clk register while the acknowledge is high, taken into hclk only under the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_main_reset_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous main reset, sampled by its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hrst_n"]
to     = ["u_host_reset_sync.stage1_q"]
modes  = ["func"]
reason = "asynchronous host reset, sampled by its own synchronizer"

# Hand-off views, rebuilt by make grade-views
[[rebuilt]]
committed = "views/grade_1600/leu_tile.lef"
built     = "build/grade_1600/views/leu_tile.lef"

[[rebuilt]]
committed = "views/grade_1600/leu_tile_*.lib"
built     = "build/grade_1600/views/leu_tile_*.lib"

# Cases of the grade's bench, generated for 625 ps by make grade-cases
[[rebuilt]]
committed = "tests/cases/grade_1600/*.hex"
built     = "build/grade_1600/cases/*.hex"

# Bad cases of the host timing that the bench must catch
[[fault]]
patch = "tests/faults/ack_late.patch"
build = "make grade-source build/grade_1600/design.json"
fails = "bench"

[[fault]]
patch = "tests/faults/access_edge_late.patch"
build = "make grade-source build/grade_1600/design.json"
fails = "bench"

[[fault]]
patch = "tests/faults/access_phase.patch"
build = "make grade-source build/grade_1600/design.json"
fails = "bench"

# Outline of release 1.1 (368.064 x 298.350 um)
[[goal]]
figure = "die_area_um2"
min    = 109800
max    = 109820
