kind = "block"
kit = "asap7"

# the compact derivative of the production revision at its 1 GHz grade: the same function, pin edges and
# pin order in a smaller outline, with every budget at the 900 MHz grade's share of the cycle

# planned size: twice the production revision's estimate of 52,000 instances, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# 4 mW per data macro and 1.5 mW per tag or reverse-index macro at full rate of 900 MHz, scaled to 1 GHz
[power]
macro_mw = { fakeram_256x128 = 4.444, fakeram7_256x34 = 1.667 }

# divided AXI4-Lite clock, half the core clock
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.033]

# core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# load-store unit: request in, response and load data out (722 ps of 1,111 at 900 MHz)
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# data TLB physical page (555 ps of 1,111 at 900 MHz)
[[timing.port]]
name = "tlb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# L2 fill in, miss and eviction out (445 ps of 1,111 at 900 MHz)
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AXI4-Lite, on the divided clock (1,110 ps of 2,222 at 450 MHz)
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# resets, clock phase and scan ports: half a core cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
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
