# Release 1.1: the functional ECO of the resync walker on the release 1.0 layout.
name = "sunward_mru-eco"
include = ["signoff/sunward_mru.limits.toml", "signoff/sunward_mru.power.toml", "signoff/sunward_mru_eco.frozen.toml"]
design = "build/eco/src.json"

[frozen]
start = "build/flow/results/asap7/sunward_mru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes the resync walker's logic by a functional ECO on the signed-off release 1.0 layout; the cells under except (in the generated include) formed the old fan-in cones of the register inputs that the ECO replaces, and are removed because nothing reads them afterwards"

# ECO TARGETS
# The patch replaces the fan-in cones of 153 register inputs with 575 cells of
# the resynthesized RTL (18 of them port buffers), which sizing and buffering
# may grow by a fifth. Only the old cones' cells go (386 of them), no start
# cell moves or changes size, and the router may move the neighbours of about
# 1,300 changed nets once more.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

[files]
synth = "build/eco/run/synth/sunward_mru.v"
def = "build/flow/results/asap7/sunward_mru/eco/6_final.def"
gds = "build/flow/results/asap7/sunward_mru/eco/6_final.gds"
# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_div2_n", "rst_div4_n"]
reason = "reset pins asserted asynchronously and released through a synchronizer in their own domain, which is not scanned"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.phase"]
modes = ["shift"]
reason = "the divider phase counter stays on clk_core through shift, and its outputs reach the shifting flops only at their functional inputs, which scan_en deselects"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["pa_sb_data[27]", "pa_sb_data[26]", "pa_sb_data[25]", "pa_sb_data[24]", "pa_sb_data[23]", "pa_sb_data[22]", "pa_sb_data[21]", "pa_sb_data[20]", "pa_sb_data[19]", "pa_sb_data[18]", "pa_sb_data[17]", "pa_sb_data[16]", "pa_sb_data[15]", "pa_sb_data[14]", "pa_sb_data[13]", "pa_sb_data[12]", "pa_sb_data[11]", "pa_sb_data[10]", "pa_sb_data[9]", "pa_sb_data[8]", "pa_sb_data[7]", "pa_sb_data[6]", "pa_sb_data[5]", "pa_sb_data[4]", "pa_sb_data[3]", "pa_sb_data[2]", "pa_sb_data[1]", "pa_sb_data[0]",
         "pb_sb_data[27]", "pb_sb_data[26]", "pb_sb_data[25]", "pb_sb_data[24]", "pb_sb_data[23]", "pb_sb_data[22]", "pb_sb_data[21]", "pb_sb_data[20]", "pb_sb_data[19]", "pb_sb_data[18]", "pb_sb_data[17]", "pb_sb_data[16]", "pb_sb_data[15]", "pb_sb_data[14]", "pb_sb_data[13]", "pb_sb_data[12]", "pb_sb_data[11]", "pb_sb_data[10]", "pb_sb_data[9]", "pb_sb_data[8]", "pb_sb_data[7]", "pb_sb_data[6]", "pb_sb_data[5]", "pb_sb_data[4]", "pb_sb_data[3]", "pb_sb_data[2]", "pb_sb_data[1]", "pb_sb_data[0]"]
reason = "bits 27 to 0 of a sideband message are reserved and ignored, only the code in bits 31 to 28 is read"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the registers are 32-bit words, so the two low address bits are ignored, and the port ignores the protection attributes"

[[allow]]
what = "unread_input"
names = ["axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
         "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 21, so the top ten write data bits and the top byte strobe are never stored"
