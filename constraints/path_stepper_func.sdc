# Path stepper functional constraints

# Clocks (ps)
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name fabric_clk -period 666.6 [get_ports fabric_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Redefining a clock makes it ideal again, so propagate it once the tree exists.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 20 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Scan shift off
# scan_en is low in functional mode, which selects the data inputs of the scan flops and leaves the clock gates to their enables.
# The layout flow reads this file with scan_en free, so that the shift paths through the scan inputs also get hold repair; sign-off sets SIGNOFF_MODE and holds it.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {prices_valid prices_data* prices_path* prices_step*}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Offsets of the port budgets, which the layout flow gives
# Sign-off times one corner a session and counts the budgets from the register nearest that corner's mean arrival.
# The layout flow loads both corners at once, so it counts from the slow corner's register, moves the hold budgets
# by the fast corner's difference to the fast corner's register, and before routing adds an allowance for what
# routing takes from hold. Without the flow every offset is zero.
proc port_budget {clock} {
  if {[info commands flow_port_budget] ne ""} {
    return [flow_port_budget $clock]
  }
  dict create reference [at_mean_arrival $clock] input_max 0.0 input_min 0.0 output_max 0.0 output_min 0.0
}

# core_clk: normals stream
set core_budget [port_budget core_clk]
set normals_in [get_ports {normals_valid normals_data*}]
set_input_delay {*}[dict get $core_budget reference] -max [expr {333 + [dict get $core_budget input_max]}] $normals_in
set_input_delay {*}[dict get $core_budget reference] -min [expr {0 + [dict get $core_budget input_min]}] $normals_in
set_output_delay {*}[dict get $core_budget reference] -max [expr {333 + [dict get $core_budget output_max]}] [get_ports normals_ready]
set_output_delay {*}[dict get $core_budget reference] -min [expr {0 + [dict get $core_budget output_min]}] [get_ports normals_ready]

# core_clk: prices stream
set prices_out [get_ports {prices_valid prices_data* prices_path* prices_step*}]
set_input_delay {*}[dict get $core_budget reference] -max [expr {370 + [dict get $core_budget input_max]}] [get_ports prices_ready]
set_input_delay {*}[dict get $core_budget reference] -min [expr {0 + [dict get $core_budget input_min]}] [get_ports prices_ready]
set_output_delay {*}[dict get $core_budget reference] -max [expr {370 + [dict get $core_budget output_max]}] $prices_out
set_output_delay {*}[dict get $core_budget reference] -min [expr {0 + [dict get $core_budget output_min]}] $prices_out

# fabric_clk: through bus
set fabric_budget [port_budget fabric_clk]
set bus_in [get_ports {bus_in_data* bus_in_ctrl*}]
set bus_out [get_ports {bus_out_data* bus_out_ctrl*}]
set_input_delay {*}[dict get $fabric_budget reference] -max [expr {267 + [dict get $fabric_budget input_max]}] $bus_in
set_input_delay {*}[dict get $fabric_budget reference] -min [expr {0 + [dict get $fabric_budget input_min]}] $bus_in
set_output_delay {*}[dict get $fabric_budget reference] -max [expr {267 + [dict get $fabric_budget output_max]}] $bus_out
set_output_delay {*}[dict get $fabric_budget reference] -min [expr {0 + [dict get $fabric_budget output_min]}] $bus_out

# reg_clk: register port
set reg_budget [port_budget reg_clk]
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}[dict get $reg_budget reference] -max [expr {5000 + [dict get $reg_budget input_max]}] $reg_in
set_input_delay {*}[dict get $reg_budget reference] -min [expr {0 + [dict get $reg_budget input_min]}] $reg_in
set_output_delay {*}[dict get $reg_budget reference] -max [expr {5000 + [dict get $reg_budget output_max]}] $reg_out
set_output_delay {*}[dict get $reg_budget reference] -min [expr {0 + [dict get $reg_budget output_min]}] $reg_out

# Scan ports
# Chains 0 to 29 run on core_clk, chain 30 on fabric_clk and chain 31 on reg_clk. The tester uses the scan ports in shift mode only, so here each is bounded to one period of its chain's clock and has no hold check.
# The layout flow reads this file alone, so it sees each scan input change at its chain clock's mean arrival, as shift mode has it, and repairs the shift hold into the first flop of each chain.
set core_chains {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_chains $chain
}
foreach {chains bound clock} [list $core_chains 740.7 core_clk 30 666.6 fabric_clk 31 10000 reg_clk] {
  foreach chain $chains {
    # Bound the scan input to one period of its chain clock
    set_max_delay $bound -ignore_clock_latency -from [get_ports "scan_in\[$chain\]"]
    if {[info exists ::env(SIGNOFF_MODE)]} {
      # No hold check on the scan input in functional mode
      set_false_path -hold -from [get_ports "scan_in\[$chain\]"]
    } else {
      set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$chain\]"]
    }
    # Bound the scan output to one period of its chain clock
    set_max_delay $bound -ignore_clock_latency -to [get_ports "scan_out\[$chain\]"]
    # No hold check on the scan output in functional mode
    set_false_path -hold -to [get_ports "scan_out\[$chain\]"]
  }
}

# Reset pins
# Each reset pin is asserted asynchronously and feeds only the first flop of its own synchronizer, so its wire is bounded to one period of that clock and has no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 666.6 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# The request, the acknowledge and the core reset state pass two-flop synchronizers, and the address, write data and read data they qualify stay stable until the far side has sampled them.
# Bound every path between reg_clk and core_clk to one core_clk period so that the synchronizers keep their resolution time, and skip hold because the four-phase handshake holds the words.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
