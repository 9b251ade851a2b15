# decoder_top constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "decoder_top.sdc: unknown mode $mode" }

# Clocks
if {$mode eq "func"} {
  set clk_period 1000
  set reg_clk_period 5000
  set reg_clk_setup_uncertainty 150
} else {
  set clk_period 10000
  set reg_clk_period 10000
  set reg_clk_setup_uncertainty 30
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup $reg_clk_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk reg_clk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# scan_en is held low in function, so only the functional path through each
# scan flop is timed. The flow leaves it free to repair the shift paths too.
if {$mode eq "func" && ![info exists ::flow_free_scan_enable]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The Liberty views are written with a fixed transition on every input
# instead of a driver, because the timing model would count the driver's
# delay into its arcs and the parent then adds its own.
set data_inputs [get_ports {in_* tx_in_* csr_req csr_write csr_addr* csr_wdata* scan_en scan_in* rst_n reg_rst_n}]
if {[info exists ::flow_timing_model]} {
  set_input_transition 60 [concat $data_inputs [get_ports {clk reg_clk}]]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $data_inputs [get_ports {clk reg_clk}]]
}
set_load 4 [all_outputs]

# Transition limit
# The tiles' timing views carry no limit on their pins, so the kit's 320 ps
# is set on the whole design. Long wires into the tiles are then repaired
# like any other, where one scan input reached its tile at 1.55 ns.
set_max_transition 320 [current_design]

# The port budgets count from the mean clock arrival at the top's own
# registers, the tiles being macros. A session that reads the tiles'
# netlists as well (the project's flat timing) would count their registers
# into the mean, so it names the reference pins that the top's own session
# chose (the reference step of scripts/flat_timing.tcl) in ::port_reference.
source [file join [file dirname [file dirname [exec readlink -f [auto_execok signoff]]]] sdc.tcl]
if {[info exists ::port_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set host [list -clock reg_clk -reference_pin [get_pins [dict get $::port_reference reg_clk]]]
} else {
  set core [at_mean_arrival clk]
  set host [at_mean_arrival reg_clk]
}

# The flow's own timing of the clk ports differed from sign-off's: the ECO
# of run 43 read hold +3.1 ps at FF and output setup +11.5 ps at SS where
# sign-off then read -5.1 and +1.3 ps. The capture clocks agreed to 0.1 ps;
# the reference pin differed, since the flow read the SDC before the routed
# wires' parasitics (the ECO now reads them first: load_stage in the flow's
# settings), while the clock tree stage chooses it on the placement's wire
# estimate and the global route stage on no wires at all. The flow
# therefore tightens the budgets of the clk ports by 10 ps on either side.
# Views, flat timing and sign-off take the budgets as they stand.
set port_margin 0.0
if {[info exists ::flow_free_scan_enable] && ![info exists ::flow_timing_model]} {
  set port_margin 10.0
}
set port_min [expr {-$port_margin}]

# Soft input and decoded output
set_input_delay {*}$core -max [expr {400 + $port_margin}] [get_ports {in_valid in_symbols[*]}]
set_input_delay {*}$core -min $port_min [get_ports {in_valid in_symbols[*]}]
set_output_delay {*}$core -max [expr {500 + $port_margin}] [get_ports {out_valid out_data[*] out_reliability[*] out_erasure[*]}]
set_output_delay {*}$core -min $port_min [get_ports {out_valid out_data[*] out_reliability[*] out_erasure[*]}]

# Transit
set_input_delay {*}$core -max [expr {450 + $port_margin}] [get_ports {tx_in_valid tx_in_data[*]}]
set_input_delay {*}$core -min $port_min [get_ports {tx_in_valid tx_in_data[*]}]
set_output_delay {*}$core -max [expr {450 + $port_margin}] [get_ports {tx_out_valid tx_out_data[*]}]
set_output_delay {*}$core -min $port_min [get_ports {tx_out_valid tx_out_data[*]}]

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$host -max 2000 $csr_inputs
set_input_delay {*}$host -min 0 $csr_inputs
set_output_delay {*}$host -max 2000 $csr_outputs
set_output_delay {*}$host -min 0 $csr_outputs

# Scan
# Chains 0 to 34 shift on clk and chain 35 on reg_clk. In function the clk
# chains get a quarter period at their ports, because the flow leaves
# scan_en free and times the shift paths at the full clock rate. scan_en is
# timed on clk alone, which in shift mode is in phase with reg_clk.
set scan_core_delay [expr {$mode eq "shift" ? 2000 : 250}]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}

set_input_delay {*}$core -max [expr {$scan_core_delay + $port_margin}] [get_ports [concat scan_en $scan_core_in]]
set_input_delay {*}$core -min $port_min [get_ports [concat scan_en $scan_core_in]]
set_output_delay {*}$core -max [expr {$scan_core_delay + $port_margin}] [get_ports $scan_core_out]
set_output_delay {*}$core -min $port_min [get_ports $scan_core_out]

# The flow times the free scan_en at the functional clock. It switches only
# while the clocks run at the shift period of ten core cycles, so the flow
# gives its paths that many cycles. Sign-off reads neither this nor the free
# scan_en and times scan_en in shift mode.
if {[info exists ::flow_free_scan_enable]} {
  set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to [get_clocks reg_clk]
  set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

set_input_delay {*}$host -max 2000 [get_ports {scan_in[35]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$host -max 2000 [get_ports {scan_out[35]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[35]}]

# Asynchronous resets
# rst_n and reg_rst_n assert at once through their synchronizers' asynchronous
# inputs and are released by them. Each is bounded to one core cycle instead
# of being timed against its clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings
# The request flop crosses into clk through a two-flop synchronizer, so the
# core serves a request no sooner than two clk edges after the host side has
# loaded the held address and data. Those paths are bounded to two core
# cycles, with no hold check.
set host_registers [all_registers -clock reg_clk]
set core_registers [all_registers -clock clk]
set_max_delay 2000 -ignore_clock_latency -from $host_registers -to $core_registers
set_false_path -hold -from $host_registers -to $core_registers

# The done level returns through a two-flop synchronizer on reg_clk, and the
# read data that it qualifies is held from the same clk edge. Both are
# bounded to one core cycle, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $host_registers
set_false_path -hold -from $core_registers -to $host_registers
