# Global routing

source [file dirname [info script]]/common.tcl

load_stage 10_cts

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set ::port_hold_allowance $routing_hold_allowance
set ::port_setup_allowance $routing_setup_allowance
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Route
# The router's early end stopped at round 8 while overflow still fell by a quarter a round, so the rounds are given.
global_route -allow_congestion -congestion_iterations $congestion_rounds -verbose

# Repair setup and hold on the routed wires, then route again and keep the congestion map
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
set congestion_file $layout_dir/11_congestion.rpt
global_route -allow_congestion -congestion_iterations $congestion_rounds -congestion_report_file $congestion_file -verbose

# Report
estimate_parasitics -global_routing
report_stage_timing 11_global_route

save_stage 11_global_route

# Stop here while any edge is short of real tracks
# The layer adjustment holds back a quarter of each edge's tracks for the detailed router. An edge over that reduced capacity that still has free tracks is counted and reported, and stops nothing; an edge short of real tracks stops the flow.
set reserve_only 0
set short 0
if {[file exists $congestion_file]} {
  set file [open $congestion_file]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
    # The report gives the reduced capacity, rounded down, so the real one lies below (capacity + 1) / (1 - adjustment).
    if {$usage >= ($capacity + 1) / (1.0 - $layer_adjustment)} {
      incr short
    } else {
      incr reserve_only
    }
  }
  close $file
}
if {$short} {
  error "global routing left $short edges short of tracks, see $congestion_file"
}
puts "Global routing: no edge short of tracks, $reserve_only edges into the router's reserve"
