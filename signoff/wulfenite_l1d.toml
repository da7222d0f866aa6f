include = "signoff/wulfenite_l1d.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/wulfenite_l1d/base/1_2_yosys.v"
def = "build/flow/eco.def"
gds = "build/flow/eco.gds"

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

# bumps on the M9 straps, as flow/pdn.tcl writes them to power_sources.toml in the flow's results
[power]
sources.VDD = [["M9", 13.428, 9.100], ["M9", 13.428, 14.100], ["M9", 13.428, 19.100], ["M9", 21.428, 9.100], ["M9", 21.428, 14.100], ["M9", 21.428, 19.100], ["M9", 13.428, 59.100], ["M9", 13.428, 64.100], ["M9", 13.428, 69.100], ["M9", 21.428, 59.100], ["M9", 21.428, 64.100], ["M9", 21.428, 69.100], ["M9", 13.428, 109.100], ["M9", 13.428, 114.100], ["M9", 13.428, 119.100], ["M9", 21.428, 109.100], ["M9", 21.428, 114.100], ["M9", 21.428, 119.100], ["M9", 13.428, 159.100], ["M9", 13.428, 164.100], ["M9", 13.428, 169.100], ["M9", 21.428, 159.100], ["M9", 21.428, 164.100], ["M9", 21.428, 169.100], ["M9", 63.428, 9.100], ["M9", 63.428, 14.100], ["M9", 63.428, 19.100], ["M9", 71.428, 9.100], ["M9", 71.428, 14.100], ["M9", 71.428, 19.100], ["M9", 63.428, 59.100], ["M9", 63.428, 64.100], ["M9", 63.428, 69.100], ["M9", 71.428, 59.100], ["M9", 71.428, 64.100], ["M9", 71.428, 69.100], ["M9", 63.428, 109.100], ["M9", 63.428, 114.100], ["M9", 63.428, 119.100], ["M9", 71.428, 109.100], ["M9", 71.428, 114.100], ["M9", 71.428, 119.100], ["M9", 63.428, 159.100], ["M9", 63.428, 164.100], ["M9", 63.428, 169.100], ["M9", 71.428, 159.100], ["M9", 71.428, 164.100], ["M9", 71.428, 169.100], ["M9", 113.428, 9.100], ["M9", 113.428, 14.100], ["M9", 113.428, 19.100], ["M9", 121.428, 9.100], ["M9", 121.428, 14.100], ["M9", 121.428, 19.100], ["M9", 113.428, 59.100], ["M9", 113.428, 64.100], ["M9", 113.428, 69.100], ["M9", 121.428, 59.100], ["M9", 121.428, 64.100], ["M9", 121.428, 69.100], ["M9", 113.428, 109.100], ["M9", 113.428, 114.100], ["M9", 113.428, 119.100], ["M9", 121.428, 109.100], ["M9", 121.428, 114.100], ["M9", 121.428, 119.100], ["M9", 113.428, 159.100], ["M9", 113.428, 164.100], ["M9", 113.428, 169.100], ["M9", 121.428, 159.100], ["M9", 121.428, 164.100], ["M9", 121.428, 169.100], ["M9", 163.428, 9.100], ["M9", 163.428, 14.100], ["M9", 163.428, 19.100], ["M9", 171.428, 9.100], ["M9", 171.428, 14.100], ["M9", 171.428, 19.100], ["M9", 163.428, 59.100], ["M9", 163.428, 64.100], ["M9", 163.428, 69.100], ["M9", 171.428, 59.100], ["M9", 171.428, 64.100], ["M9", 171.428, 69.100], ["M9", 163.428, 109.100], ["M9", 163.428, 114.100], ["M9", 163.428, 119.100], ["M9", 171.428, 109.100], ["M9", 171.428, 114.100], ["M9", 171.428, 119.100], ["M9", 163.428, 159.100], ["M9", 163.428, 164.100], ["M9", 163.428, 169.100], ["M9", 171.428, 159.100], ["M9", 171.428, 164.100], ["M9", 171.428, 169.100], ["M9", 213.428, 9.100], ["M9", 213.428, 14.100], ["M9", 213.428, 19.100], ["M9", 221.428, 9.100], ["M9", 221.428, 14.100], ["M9", 221.428, 19.100], ["M9", 213.428, 59.100], ["M9", 213.428, 64.100], ["M9", 213.428, 69.100], ["M9", 221.428, 59.100], ["M9", 221.428, 64.100], ["M9", 221.428, 69.100], ["M9", 213.428, 109.100], ["M9", 213.428, 114.100], ["M9", 213.428, 119.100], ["M9", 221.428, 109.100], ["M9", 221.428, 114.100], ["M9", 221.428, 119.100], ["M9", 213.428, 159.100], ["M9", 213.428, 164.100], ["M9", 213.428, 169.100], ["M9", 221.428, 159.100], ["M9", 221.428, 164.100], ["M9", 221.428, 169.100], ["M9", 263.428, 9.100], ["M9", 263.428, 14.100], ["M9", 263.428, 19.100], ["M9", 271.428, 9.100], ["M9", 271.428, 14.100], ["M9", 271.428, 19.100], ["M9", 263.428, 59.100], ["M9", 263.428, 64.100], ["M9", 263.428, 69.100], ["M9", 271.428, 59.100], ["M9", 271.428, 64.100], ["M9", 271.428, 69.100], ["M9", 263.428, 109.100], ["M9", 263.428, 114.100], ["M9", 263.428, 119.100], ["M9", 271.428, 109.100], ["M9", 271.428, 114.100], ["M9", 271.428, 119.100], ["M9", 263.428, 159.100], ["M9", 263.428, 164.100], ["M9", 263.428, 169.100], ["M9", 271.428, 159.100], ["M9", 271.428, 164.100], ["M9", 271.428, 169.100], ["M9", 313.428, 9.100], ["M9", 313.428, 14.100], ["M9", 313.428, 19.100], ["M9", 321.428, 9.100], ["M9", 321.428, 14.100], ["M9", 321.428, 19.100], ["M9", 313.428, 59.100], ["M9", 313.428, 64.100], ["M9", 313.428, 69.100], ["M9", 321.428, 59.100], ["M9", 321.428, 64.100], ["M9", 321.428, 69.100], ["M9", 313.428, 109.100], ["M9", 313.428, 114.100], ["M9", 313.428, 119.100], ["M9", 321.428, 109.100], ["M9", 321.428, 114.100], ["M9", 321.428, 119.100], ["M9", 313.428, 159.100], ["M9", 313.428, 164.100], ["M9", 313.428, 169.100], ["M9", 321.428, 159.100], ["M9", 321.428, 164.100], ["M9", 321.428, 169.100]]
sources.VSS = [["M9", 38.428, 9.100], ["M9", 38.428, 14.100], ["M9", 38.428, 19.100], ["M9", 46.428, 9.100], ["M9", 46.428, 14.100], ["M9", 46.428, 19.100], ["M9", 38.428, 59.100], ["M9", 38.428, 64.100], ["M9", 38.428, 69.100], ["M9", 46.428, 59.100], ["M9", 46.428, 64.100], ["M9", 46.428, 69.100], ["M9", 38.428, 109.100], ["M9", 38.428, 114.100], ["M9", 38.428, 119.100], ["M9", 46.428, 109.100], ["M9", 46.428, 114.100], ["M9", 46.428, 119.100], ["M9", 38.428, 159.100], ["M9", 38.428, 164.100], ["M9", 38.428, 169.100], ["M9", 46.428, 159.100], ["M9", 46.428, 164.100], ["M9", 46.428, 169.100], ["M9", 88.428, 9.100], ["M9", 88.428, 14.100], ["M9", 88.428, 19.100], ["M9", 96.428, 9.100], ["M9", 96.428, 14.100], ["M9", 96.428, 19.100], ["M9", 88.428, 59.100], ["M9", 88.428, 64.100], ["M9", 88.428, 69.100], ["M9", 96.428, 59.100], ["M9", 96.428, 64.100], ["M9", 96.428, 69.100], ["M9", 88.428, 109.100], ["M9", 88.428, 114.100], ["M9", 88.428, 119.100], ["M9", 96.428, 109.100], ["M9", 96.428, 114.100], ["M9", 96.428, 119.100], ["M9", 88.428, 159.100], ["M9", 88.428, 164.100], ["M9", 88.428, 169.100], ["M9", 96.428, 159.100], ["M9", 96.428, 164.100], ["M9", 96.428, 169.100], ["M9", 138.428, 9.100], ["M9", 138.428, 14.100], ["M9", 138.428, 19.100], ["M9", 146.428, 9.100], ["M9", 146.428, 14.100], ["M9", 146.428, 19.100], ["M9", 138.428, 59.100], ["M9", 138.428, 64.100], ["M9", 138.428, 69.100], ["M9", 146.428, 59.100], ["M9", 146.428, 64.100], ["M9", 146.428, 69.100], ["M9", 138.428, 109.100], ["M9", 138.428, 114.100], ["M9", 138.428, 119.100], ["M9", 146.428, 109.100], ["M9", 146.428, 114.100], ["M9", 146.428, 119.100], ["M9", 138.428, 159.100], ["M9", 138.428, 164.100], ["M9", 138.428, 169.100], ["M9", 146.428, 159.100], ["M9", 146.428, 164.100], ["M9", 146.428, 169.100], ["M9", 188.428, 9.100], ["M9", 188.428, 14.100], ["M9", 188.428, 19.100], ["M9", 196.428, 9.100], ["M9", 196.428, 14.100], ["M9", 196.428, 19.100], ["M9", 188.428, 59.100], ["M9", 188.428, 64.100], ["M9", 188.428, 69.100], ["M9", 196.428, 59.100], ["M9", 196.428, 64.100], ["M9", 196.428, 69.100], ["M9", 188.428, 109.100], ["M9", 188.428, 114.100], ["M9", 188.428, 119.100], ["M9", 196.428, 109.100], ["M9", 196.428, 114.100], ["M9", 196.428, 119.100], ["M9", 188.428, 159.100], ["M9", 188.428, 164.100], ["M9", 188.428, 169.100], ["M9", 196.428, 159.100], ["M9", 196.428, 164.100], ["M9", 196.428, 169.100], ["M9", 238.428, 9.100], ["M9", 238.428, 14.100], ["M9", 238.428, 19.100], ["M9", 246.428, 9.100], ["M9", 246.428, 14.100], ["M9", 246.428, 19.100], ["M9", 238.428, 59.100], ["M9", 238.428, 64.100], ["M9", 238.428, 69.100], ["M9", 246.428, 59.100], ["M9", 246.428, 64.100], ["M9", 246.428, 69.100], ["M9", 238.428, 109.100], ["M9", 238.428, 114.100], ["M9", 238.428, 119.100], ["M9", 246.428, 109.100], ["M9", 246.428, 114.100], ["M9", 246.428, 119.100], ["M9", 238.428, 159.100], ["M9", 238.428, 164.100], ["M9", 238.428, 169.100], ["M9", 246.428, 159.100], ["M9", 246.428, 164.100], ["M9", 246.428, 169.100], ["M9", 288.428, 9.100], ["M9", 288.428, 14.100], ["M9", 288.428, 19.100], ["M9", 296.428, 9.100], ["M9", 296.428, 14.100], ["M9", 296.428, 19.100], ["M9", 288.428, 59.100], ["M9", 288.428, 64.100], ["M9", 288.428, 69.100], ["M9", 296.428, 59.100], ["M9", 296.428, 64.100], ["M9", 296.428, 69.100], ["M9", 288.428, 109.100], ["M9", 288.428, 114.100], ["M9", 288.428, 119.100], ["M9", 296.428, 109.100], ["M9", 296.428, 114.100], ["M9", 296.428, 119.100], ["M9", 288.428, 159.100], ["M9", 288.428, 164.100], ["M9", 288.428, 169.100], ["M9", 296.428, 159.100], ["M9", 296.428, 164.100], ["M9", 296.428, 169.100], ["M9", 338.428, 9.100], ["M9", 338.428, 14.100], ["M9", 338.428, 19.100], ["M9", 346.428, 9.100], ["M9", 346.428, 14.100], ["M9", 346.428, 19.100], ["M9", 338.428, 59.100], ["M9", 338.428, 64.100], ["M9", 338.428, 69.100], ["M9", 346.428, 59.100], ["M9", 346.428, 64.100], ["M9", 346.428, 69.100], ["M9", 338.428, 109.100], ["M9", 338.428, 114.100], ["M9", 338.428, 119.100], ["M9", 346.428, 109.100], ["M9", 346.428, 114.100], ["M9", 346.428, 119.100], ["M9", 338.428, 159.100], ["M9", 338.428, 164.100], ["M9", 338.428, 169.100], ["M9", 346.428, 159.100], ["M9", 346.428, 164.100], ["M9", 346.428, 169.100]]
