include = ["signoff/wulfenite_l1d_1ghz.limits.toml", "signoff/wulfenite_l1d.power.toml"]
design = "build/eco-drill-restart-rtl/design.json"

# the drill's layout, made from the restart's layout at 1 GHz; the timing before the change is read with -D def=
# naming the released layout
[vars]
def = "build/metal-eco/eco_drill_restart/metal_eco.def"

[files]
synth = "build/eco-drill-restart-synth/wulfenite_l1d.v"
def = "$def"
gds = "build/metal-eco/eco_drill_restart/metal_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { L1D_GRADE = "1ghz" }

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

# a metal-only change of the released restart layout
[frozen]
start = "build/restart/flow/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the drill may change only wires and vias, so every cell, fill and tie cell included, stays where the released layout has it"
