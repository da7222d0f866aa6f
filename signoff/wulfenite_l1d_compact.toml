# the compact derivative of the production revision at 900 MHz: the production netlist in a smaller outline
include = ["signoff/wulfenite_l1d_compact.limits.toml", "signoff/wulfenite_l1d_compact.power.toml"]
design = "design_restart.json"

[files]
synth = "build/compact/flow/results/asap7/wulfenite_l1d/base/1_2_yosys.v"
def = "build/compact/flow/eco.def"
gds = "build/compact/flow/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own models: the whole word is written, and read data is unknown in any cycle after one without a read
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# register fields all lie in bits 3:0 of word-aligned registers
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the registers are word-aligned and every field lies in bits 3:0, so address bits 1:0, write data above bit 3 and the strobes of bytes 1 to 3 select or hold nothing"

# the compact layout keeps the base layout's pin edges and the order of the pins along each edge
[frozen]
start = "build/flow/eco.def"
keep = ["pin_order"]

# the supply points that the grid script writes, committed so that the configuration reads without a build
[[rebuilt]]
committed = "signoff/wulfenite_l1d_compact.power.toml"
built = "build/compact/flow/results/asap7/wulfenite_l1d/base/power_sources.toml"
