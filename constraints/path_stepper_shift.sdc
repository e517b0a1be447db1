# Path stepper scan shift constraints

# Clocks (ps)
# The tester shifts at 100 MHz on every clock pin.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Redefining a clock makes it ideal again, so propagate it once the tree exists.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Scan shift on
# scan_en is high throughout shift, which selects the scan inputs of the flops and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {prices_valid prices_data* prices_path* prices_step*}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# core_clk ports
set core_reference [at_mean_arrival core_clk]
set core_in [get_ports {normals_valid normals_data* prices_ready}]
set core_out [get_ports {normals_ready prices_valid prices_data* prices_path* prices_step*}]
set_input_delay {*}$core_reference -max 5000 $core_in
set_input_delay {*}$core_reference -min 0 $core_in
set_output_delay {*}$core_reference -max 5000 $core_out
set_output_delay {*}$core_reference -min 0 $core_out

# fabric_clk ports
set fabric_reference [at_mean_arrival fabric_clk]
set bus_in [get_ports {bus_in_data* bus_in_ctrl*}]
set bus_out [get_ports {bus_out_data* bus_out_ctrl*}]
set_input_delay {*}$fabric_reference -max 5000 $bus_in
set_input_delay {*}$fabric_reference -min 0 $bus_in
set_output_delay {*}$fabric_reference -max 5000 $bus_out
set_output_delay {*}$fabric_reference -min 0 $bus_out

# reg_clk ports
set reg_reference [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_reference -max 5000 $reg_in
set_input_delay {*}$reg_reference -min 0 $reg_in
set_output_delay {*}$reg_reference -max 5000 $reg_out
set_output_delay {*}$reg_reference -min 0 $reg_out

# Scan ports on their chain clocks
# Chains 0 to 29 run on core_clk, chain 30 on fabric_clk and chain 31 on reg_clk.
set chain_references {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend chain_references $chain $core_reference
}
lappend chain_references 30 $fabric_reference 31 $reg_reference
foreach {chain reference} $chain_references {
  set_input_delay {*}$reference -max 5000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max 5000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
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
