# Placement

source [file dirname [info script]]/common.tcl

load_stage 8_scan_stitch

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer on every signal port
# A port that meets logic directly, or whose net also feeds a register's hold mux, fails sign-off's port buffer check.
buffer_ports -inputs -outputs

# Spread the bus input buffers east in columns, by bit
# Each drives the bus's first segment, to the stage-1 column, and packed at the west edge they drew three times the band's mean current there, under the worst supply drop of the block.
set bus_bits {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match bus_in_* [$bterm getName]]} {
    lappend bus_bits [list [dbu_to_um [[[lindex [$bterm getBPins] 0] getBBox] yMin]] $bterm]
  }
}
set moved 0
foreach entry [lsort -real -index 0 $bus_bits] {
  set buffers [lmap iterm [[[lindex $entry 1] getNet] getITerms] { $iterm getInst }]
  if {[llength $buffers] != 1} {
    error "bus input [[lindex $entry 1] getName] reaches [llength $buffers] cells, not one port buffer"
  }
  set buffer [lindex $buffers 0]
  lassign [$buffer getLocation] x y
  $buffer setLocation [expr {$x + [um [expr {($moved % $bus_input_columns) * $bus_input_column_step}]]}] $y
  incr moved
}
puts "Bus input buffers spread over $bus_input_columns columns: $moved"

# Repair slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage_timing 9_place
set scan_enable [[ord::get_db_block] findNet scan_en]
puts "scan_en drives [llength [$scan_enable getITerms]] pins"

save_stage 9_place
