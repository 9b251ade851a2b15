# decoder_tile timing constraints (ps, fF)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set period [dict get {func 1000 shift 10000} $mode]

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# Functional timing holds scan_en low. The implementation flow sets
# flow_free_scan_enable and leaves it free, so that the shift paths through
# the scan inputs of the flip-flops are repaired for hold as well.
if {$mode eq "func" && ![info exists ::flow_free_scan_enable]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The Liberty views are written with a fixed transition on every input
# instead of a driver (flow_timing_model), because the timing model would
# count the driver's delay into its arcs and the top then adds its own. The
# 60 ps is the clock-pin slew limit, a typical edge at the tile's pins.
set inputs [get_ports {rst in_valid in_symbols[*] scan_en scan_in[*]}]
set outputs [get_ports {out_valid out_data[*] out_reliability[*] scan_out[*]}]
if {[info exists ::flow_timing_model]} {
  set_input_transition 60 [concat $inputs [get_ports clk]]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $inputs [get_ports clk]]
}
set_load 4 $outputs

# Port budgets
# The top's column registers sit within about 20 um of the pins, and the
# tile registers every input and output right at its pins. Each side of the
# boundary gets half of the cycle in both directions, which in shift mode
# covers the top's longer scan wiring too. The minimum of 0 ps assumes
# nothing about the top's clock-to-output time.
source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
set outside [at_mean_arrival clk]
set share [expr {$period / 2}]
set_input_delay {*}$outside -max $share [get_ports {rst in_valid in_symbols[*] scan_in[*]}]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $share $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan_en never switches in functional operation and has 5 ns in shift mode.
# The flow times it at the functional clock from the clock edge, so that its
# tree is built and repaired without chasing a budget that no mode has.
set scan_enable_delay [expr {[info exists ::flow_free_scan_enable] ? 0 : $share}]
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
