# Detailed routing

source [file dirname [info script]]/common.tcl

load_stage 11_global_route

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Route
global_route -congestion_iterations $congestion_rounds -verbose
set drc_file $layout_dir/12_route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Report
set violations 0
if {[file exists $drc_file]} {
  set file [open $drc_file]
  set violations [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
}
puts "Detailed routing left $violations violations"
write_verilog $layout_dir/12_route.v
save_stage 12_route
if {$violations} {
  error "detailed routing left $violations violations, see $drc_file"
}
