include = "signoff/wulfenite_l1d.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/wulfenite_l1d/base/1_2_yosys.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# bumps on the M9 straps, as flow/pdn.tcl writes them to power_sources.toml in the flow's results
[power]
sources.VDD = [["M9", 13.428, 14.095], ["M9", 13.428, 19.095], ["M9", 13.428, 24.095], ["M9", 21.428, 14.095], ["M9", 21.428, 19.095], ["M9", 21.428, 24.095], ["M9", 13.428, 64.095], ["M9", 13.428, 69.095], ["M9", 13.428, 74.095], ["M9", 21.428, 64.095], ["M9", 21.428, 69.095], ["M9", 21.428, 74.095], ["M9", 13.428, 114.095], ["M9", 13.428, 119.095], ["M9", 13.428, 124.095], ["M9", 21.428, 114.095], ["M9", 21.428, 119.095], ["M9", 21.428, 124.095], ["M9", 13.428, 164.095], ["M9", 13.428, 169.095], ["M9", 13.428, 174.095], ["M9", 21.428, 164.095], ["M9", 21.428, 169.095], ["M9", 21.428, 174.095], ["M9", 63.428, 14.095], ["M9", 63.428, 19.095], ["M9", 63.428, 24.095], ["M9", 71.428, 14.095], ["M9", 71.428, 19.095], ["M9", 71.428, 24.095], ["M9", 63.428, 64.095], ["M9", 63.428, 69.095], ["M9", 63.428, 74.095], ["M9", 71.428, 64.095], ["M9", 71.428, 69.095], ["M9", 71.428, 74.095], ["M9", 63.428, 114.095], ["M9", 63.428, 119.095], ["M9", 63.428, 124.095], ["M9", 71.428, 114.095], ["M9", 71.428, 119.095], ["M9", 71.428, 124.095], ["M9", 63.428, 164.095], ["M9", 63.428, 169.095], ["M9", 63.428, 174.095], ["M9", 71.428, 164.095], ["M9", 71.428, 169.095], ["M9", 71.428, 174.095], ["M9", 113.428, 14.095], ["M9", 113.428, 19.095], ["M9", 113.428, 24.095], ["M9", 121.428, 14.095], ["M9", 121.428, 19.095], ["M9", 121.428, 24.095], ["M9", 113.428, 64.095], ["M9", 113.428, 69.095], ["M9", 113.428, 74.095], ["M9", 121.428, 64.095], ["M9", 121.428, 69.095], ["M9", 121.428, 74.095], ["M9", 113.428, 114.095], ["M9", 113.428, 119.095], ["M9", 113.428, 124.095], ["M9", 121.428, 114.095], ["M9", 121.428, 119.095], ["M9", 121.428, 124.095], ["M9", 113.428, 164.095], ["M9", 113.428, 169.095], ["M9", 113.428, 174.095], ["M9", 121.428, 164.095], ["M9", 121.428, 169.095], ["M9", 121.428, 174.095], ["M9", 163.428, 14.095], ["M9", 163.428, 19.095], ["M9", 163.428, 24.095], ["M9", 171.428, 14.095], ["M9", 171.428, 19.095], ["M9", 171.428, 24.095], ["M9", 163.428, 64.095], ["M9", 163.428, 69.095], ["M9", 163.428, 74.095], ["M9", 171.428, 64.095], ["M9", 171.428, 69.095], ["M9", 171.428, 74.095], ["M9", 163.428, 114.095], ["M9", 163.428, 119.095], ["M9", 163.428, 124.095], ["M9", 171.428, 114.095], ["M9", 171.428, 119.095], ["M9", 171.428, 124.095], ["M9", 163.428, 164.095], ["M9", 163.428, 169.095], ["M9", 163.428, 174.095], ["M9", 171.428, 164.095], ["M9", 171.428, 169.095], ["M9", 171.428, 174.095], ["M9", 213.428, 14.095], ["M9", 213.428, 19.095], ["M9", 213.428, 24.095], ["M9", 221.428, 14.095], ["M9", 221.428, 19.095], ["M9", 221.428, 24.095], ["M9", 213.428, 64.095], ["M9", 213.428, 69.095], ["M9", 213.428, 74.095], ["M9", 221.428, 64.095], ["M9", 221.428, 69.095], ["M9", 221.428, 74.095], ["M9", 213.428, 114.095], ["M9", 213.428, 119.095], ["M9", 213.428, 124.095], ["M9", 221.428, 114.095], ["M9", 221.428, 119.095], ["M9", 221.428, 124.095], ["M9", 213.428, 164.095], ["M9", 213.428, 169.095], ["M9", 213.428, 174.095], ["M9", 221.428, 164.095], ["M9", 221.428, 169.095], ["M9", 221.428, 174.095], ["M9", 263.428, 14.095], ["M9", 263.428, 19.095], ["M9", 263.428, 24.095], ["M9", 271.428, 14.095], ["M9", 271.428, 19.095], ["M9", 271.428, 24.095], ["M9", 263.428, 64.095], ["M9", 263.428, 69.095], ["M9", 263.428, 74.095], ["M9", 271.428, 64.095], ["M9", 271.428, 69.095], ["M9", 271.428, 74.095], ["M9", 263.428, 114.095], ["M9", 263.428, 119.095], ["M9", 263.428, 124.095], ["M9", 271.428, 114.095], ["M9", 271.428, 119.095], ["M9", 271.428, 124.095], ["M9", 263.428, 164.095], ["M9", 263.428, 169.095], ["M9", 263.428, 174.095], ["M9", 271.428, 164.095], ["M9", 271.428, 169.095], ["M9", 271.428, 174.095], ["M9", 313.428, 14.095], ["M9", 313.428, 19.095], ["M9", 313.428, 24.095], ["M9", 321.428, 14.095], ["M9", 321.428, 19.095], ["M9", 321.428, 24.095], ["M9", 313.428, 64.095], ["M9", 313.428, 69.095], ["M9", 313.428, 74.095], ["M9", 321.428, 64.095], ["M9", 321.428, 69.095], ["M9", 321.428, 74.095], ["M9", 313.428, 114.095], ["M9", 313.428, 119.095], ["M9", 313.428, 124.095], ["M9", 321.428, 114.095], ["M9", 321.428, 119.095], ["M9", 321.428, 124.095], ["M9", 313.428, 164.095], ["M9", 313.428, 169.095], ["M9", 313.428, 174.095], ["M9", 321.428, 164.095], ["M9", 321.428, 169.095], ["M9", 321.428, 174.095]]
sources.VSS = [["M9", 38.428, 14.095], ["M9", 38.428, 19.095], ["M9", 38.428, 24.095], ["M9", 46.428, 14.095], ["M9", 46.428, 19.095], ["M9", 46.428, 24.095], ["M9", 38.428, 64.095], ["M9", 38.428, 69.095], ["M9", 38.428, 74.095], ["M9", 46.428, 64.095], ["M9", 46.428, 69.095], ["M9", 46.428, 74.095], ["M9", 38.428, 114.095], ["M9", 38.428, 119.095], ["M9", 38.428, 124.095], ["M9", 46.428, 114.095], ["M9", 46.428, 119.095], ["M9", 46.428, 124.095], ["M9", 38.428, 164.095], ["M9", 38.428, 169.095], ["M9", 38.428, 174.095], ["M9", 46.428, 164.095], ["M9", 46.428, 169.095], ["M9", 46.428, 174.095], ["M9", 88.428, 14.095], ["M9", 88.428, 19.095], ["M9", 88.428, 24.095], ["M9", 96.428, 14.095], ["M9", 96.428, 19.095], ["M9", 96.428, 24.095], ["M9", 88.428, 64.095], ["M9", 88.428, 69.095], ["M9", 88.428, 74.095], ["M9", 96.428, 64.095], ["M9", 96.428, 69.095], ["M9", 96.428, 74.095], ["M9", 88.428, 114.095], ["M9", 88.428, 119.095], ["M9", 88.428, 124.095], ["M9", 96.428, 114.095], ["M9", 96.428, 119.095], ["M9", 96.428, 124.095], ["M9", 88.428, 164.095], ["M9", 88.428, 169.095], ["M9", 88.428, 174.095], ["M9", 96.428, 164.095], ["M9", 96.428, 169.095], ["M9", 96.428, 174.095], ["M9", 138.428, 14.095], ["M9", 138.428, 19.095], ["M9", 138.428, 24.095], ["M9", 146.428, 14.095], ["M9", 146.428, 19.095], ["M9", 146.428, 24.095], ["M9", 138.428, 64.095], ["M9", 138.428, 69.095], ["M9", 138.428, 74.095], ["M9", 146.428, 64.095], ["M9", 146.428, 69.095], ["M9", 146.428, 74.095], ["M9", 138.428, 114.095], ["M9", 138.428, 119.095], ["M9", 138.428, 124.095], ["M9", 146.428, 114.095], ["M9", 146.428, 119.095], ["M9", 146.428, 124.095], ["M9", 138.428, 164.095], ["M9", 138.428, 169.095], ["M9", 138.428, 174.095], ["M9", 146.428, 164.095], ["M9", 146.428, 169.095], ["M9", 146.428, 174.095], ["M9", 188.428, 14.095], ["M9", 188.428, 19.095], ["M9", 188.428, 24.095], ["M9", 196.428, 14.095], ["M9", 196.428, 19.095], ["M9", 196.428, 24.095], ["M9", 188.428, 64.095], ["M9", 188.428, 69.095], ["M9", 188.428, 74.095], ["M9", 196.428, 64.095], ["M9", 196.428, 69.095], ["M9", 196.428, 74.095], ["M9", 188.428, 114.095], ["M9", 188.428, 119.095], ["M9", 188.428, 124.095], ["M9", 196.428, 114.095], ["M9", 196.428, 119.095], ["M9", 196.428, 124.095], ["M9", 188.428, 164.095], ["M9", 188.428, 169.095], ["M9", 188.428, 174.095], ["M9", 196.428, 164.095], ["M9", 196.428, 169.095], ["M9", 196.428, 174.095], ["M9", 238.428, 14.095], ["M9", 238.428, 19.095], ["M9", 238.428, 24.095], ["M9", 246.428, 14.095], ["M9", 246.428, 19.095], ["M9", 246.428, 24.095], ["M9", 238.428, 64.095], ["M9", 238.428, 69.095], ["M9", 238.428, 74.095], ["M9", 246.428, 64.095], ["M9", 246.428, 69.095], ["M9", 246.428, 74.095], ["M9", 238.428, 114.095], ["M9", 238.428, 119.095], ["M9", 238.428, 124.095], ["M9", 246.428, 114.095], ["M9", 246.428, 119.095], ["M9", 246.428, 124.095], ["M9", 238.428, 164.095], ["M9", 238.428, 169.095], ["M9", 238.428, 174.095], ["M9", 246.428, 164.095], ["M9", 246.428, 169.095], ["M9", 246.428, 174.095], ["M9", 288.428, 14.095], ["M9", 288.428, 19.095], ["M9", 288.428, 24.095], ["M9", 296.428, 14.095], ["M9", 296.428, 19.095], ["M9", 296.428, 24.095], ["M9", 288.428, 64.095], ["M9", 288.428, 69.095], ["M9", 288.428, 74.095], ["M9", 296.428, 64.095], ["M9", 296.428, 69.095], ["M9", 296.428, 74.095], ["M9", 288.428, 114.095], ["M9", 288.428, 119.095], ["M9", 288.428, 124.095], ["M9", 296.428, 114.095], ["M9", 296.428, 119.095], ["M9", 296.428, 124.095], ["M9", 288.428, 164.095], ["M9", 288.428, 169.095], ["M9", 288.428, 174.095], ["M9", 296.428, 164.095], ["M9", 296.428, 169.095], ["M9", 296.428, 174.095], ["M9", 338.428, 14.095], ["M9", 338.428, 19.095], ["M9", 338.428, 24.095], ["M9", 346.428, 14.095], ["M9", 346.428, 19.095], ["M9", 346.428, 24.095], ["M9", 338.428, 64.095], ["M9", 338.428, 69.095], ["M9", 338.428, 74.095], ["M9", 346.428, 64.095], ["M9", 346.428, 69.095], ["M9", 346.428, 74.095], ["M9", 338.428, 114.095], ["M9", 338.428, 119.095], ["M9", 338.428, 124.095], ["M9", 346.428, 114.095], ["M9", 346.428, 119.095], ["M9", 346.428, 124.095], ["M9", 338.428, 164.095], ["M9", 338.428, 169.095], ["M9", 338.428, 174.095], ["M9", 346.428, 164.095], ["M9", 346.428, 169.095], ["M9", 346.428, 174.095]]
