kind = "block"
kit = "asap7"

# the compact derivative of the production revision at its 900 MHz grade: the same function, pin edges and
# pin order in a smaller outline

# planned size: twice the production revision's estimate of 52,000 instances, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x34 = 1.5 }

# divided AXI4-Lite clock
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# load-store unit: request in, response and load data out
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# data TLB physical page
[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# L2 fill in, miss and eviction out
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AXI4-Lite, on the divided clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# resets, clock phase and scan ports: half a core cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift: half the shift cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_load_to_use_cycles"
max = 5

# the compact outline: at most 60% utilization of the production netlist (cells, taps and macros of about
# 33,013 um2) in a core of about 2:1 with the same 2.16 um margin to the die edge, against 65,875 um2 before
[[goal]]
figure = "die_area_um2"
max = 57200

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
