# Release 2.0: the full-depth derivative, laid out afresh in release 1.2's outline.
name = "sunward_mru-d256"
include = ["signoff/sunward_mru.limits.toml", "signoff/sunward_mru.power.toml", "signoff/sunward_mru_d256.bench.toml"]
design = "build/d256/src.json"

# The chiplet floorplan fixes the block's pins and the base die's TSV field
# fixes the keep-out, so the derivative keeps the 1.x line's pins, pin order
# and outline, held here against release 1.0's floorplan. Releases 1.1 and
# 1.2 kept these from release 1.0 by their own frozen checks. Placement and
# clock tree are new, so they are not kept.
[frozen]
start = "build/flow/results/asap7/sunward_mru/base/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a drop-in for release 1.2 in the same chiplet floorplan: its ports, pin shapes, pin order, die and core must be those of the 1.x line"

# The derivative exists to carry the full ring.
[[goal]]
figure = "bench_tracker_depth"
min = 256
max = 256

[files]
synth = "build/d256/run/synth/sunward_mru.v"
def = "build/flow/results/asap7/sunward_mru/d256/6_final.def"
gds = "build/flow/results/asap7/sunward_mru/d256/6_final.gds"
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

# A sideband code bit that nothing reads is not covered by the entry above.
[[fault]]
name = "sideband_code_unread"
build = "openroad -no_init -no_splash -exit tests/cases/sideband_code_unread/edit.tcl"
fails = "structure:unread_input"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the registers are 32-bit words, so the two low address bits are ignored, and the port ignores the protection attributes"

[[allow]]
what = "unread_input"
names = ["axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
         "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 21, so the top ten write data bits and the top byte strobe are never stored"
