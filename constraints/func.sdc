# times in ps, capacitance in fF

if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}

# Speed grades: the core clock's period and each port group's budget, in ps. The 900 MHz grade is that of
# releases 1.0 and 1.1; at 1 GHz every budget keeps the 900 MHz grade's share of the cycle, rounded up to the
# picosecond. The AXI4-Lite budgets count on the divided clock, twice the core period. The grade is the Tcl or
# environment variable L1D_GRADE, 900mhz where neither is set.
set grades {
    900mhz {period 1111 lsu 722 tlb 555 l2 445 axi 1110 other 555}
    1ghz   {period 1000 lsu 650 tlb 500 l2 401 axi 1000 other 500}
}
if {[info exists ::L1D_GRADE]} {
    set grade $::L1D_GRADE
} elseif {[info exists ::env(L1D_GRADE)]} {
    set grade $::env(L1D_GRADE)
} else {
    set grade 900mhz
}
if {![dict exists $grades $grade]} {
    error "L1D_GRADE is $grade, which is none of [dict keys $grades]"
}
set budget [dict get $grades $grade]

# core clock
create_clock -name clk -period [dict get $budget period] [get_ports clk]

# register-block clock, generated on the output of the gate that clk_axi_en opens every second cycle
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins axi_clock_gate.gate/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# once the tree is built, clocks arrive as laid out
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan shift is off, so every scan flop loads its data input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# the SRAM macros have a typical view only
set macros [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# load-store unit
set lsu_inputs [get_ports -filter "direction == input" lsu_*]
set lsu_outputs [get_ports -filter "direction == output" lsu_*]
set_input_delay {*}$core -max [dict get $budget lsu] $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs
set_output_delay {*}$core -max [dict get $budget lsu] $lsu_outputs
set_output_delay {*}$core -min 0 $lsu_outputs

# data TLB
set tlb_inputs [get_ports tlb_*]
set_input_delay {*}$core -max [dict get $budget tlb] $tlb_inputs
set_input_delay {*}$core -min 0 $tlb_inputs

# L2 miss, fill and eviction channels
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max [dict get $budget l2] $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max [dict get $budget l2] $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# AXI4-Lite slave and its reset, on the divided clock
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max [dict get $budget axi] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [dict get $budget axi] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# core reset, clock phase and scan ports: half a core cycle
set other_inputs [get_ports {rst_n clk_axi_en scan_en scan_in*}]
set_input_delay {*}$core -max [dict get $budget other] $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max [dict get $budget other] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
