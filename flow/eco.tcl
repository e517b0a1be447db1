# Hold ECO at the fast corner, on the routed layout
#
# The port budgets count from the register nearest the clock's mean arrival. The earlier stages repair with both
# corners loaded, where that reference is the register nearest the mean at both corners together; sign-off times
# one corner a session and takes the register nearest that corner's mean. An input port path whose capture register
# clocks late can then meet hold in the flow and miss it at sign-off by a few ps (three lanes, layout F2: +5.9 ps in
# the flow, -2.3 ps at sign-off, on normals_data into the input registers). This stage times the routed layout at
# the fast corner alone, with extracted wires and the constraints read after them, buffers the endpoints below the
# hold margin, and routes the changed nets again. With nothing below the margin it saves the layout unchanged.

source [file dirname [info script]]/common.tcl

proc time_fast_corner {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  expr {[sta::worst_slack_cmd min] * 1e12}
}

# The fast corner alone
define_corners fast
foreach lib [corner_libs [dict get $corners fast]] {
  read_liberty -corner fast $lib
}
foreach lib $ram_libs {
  read_liberty -corner fast [ram_view $lib fast]
}
puts "Loading $layout_dir/12_route.odb"
read_db $layout_dir/12_route.odb
set block [ord::get_db_block]

set before [time_fast_corner]
puts [format "Worst hold at the fast corner alone: %.1f ps (margin %.1f ps)" $before $hold_margin]
if {$before >= $hold_margin} {
  puts "No hold ECO needed"
  write_verilog $layout_dir/12_eco.v
  save_stage 12_eco
  exit
}
report_checks -path_delay min -group_path_count 10 -format end

# Take the router's own hold repair options from the tool hooks, if a build names them
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Buffer the misses, with the nets as routed so far
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "Hold ECO added $added cells"

# Route the changed nets
set drc_file $layout_dir/12_eco_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set violations 0
if {[file exists $drc_file]} {
  set file [open $drc_file]
  set violations [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
}
puts "Detailed routing after the ECO left $violations violations"

set after [time_fast_corner]
puts [format "Worst hold at the fast corner alone after the ECO: %.1f ps" $after]
report_checks -path_delay min -group_path_count 10 -format end
write_verilog $layout_dir/12_eco.v
save_stage 12_eco
if {$violations} {
  error "detailed routing after the ECO left $violations violations, see $drc_file"
}
