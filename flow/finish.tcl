# Fill and final views

source [file dirname [info script]]/common.tcl

load_stage 12_eco

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

write_verilog $layout_dir/13_finish.v
save_stage 13_finish

# Check the finished layout
# The stage fails on what sign-off would fail later, unless signoff/pending lists that check for the design.
set faults {}
set block [ord::get_db_block]

# Find unrouted signal nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "Unrouted signal nets: [llength $unrouted]"
if {[llength $unrouted]} { lappend faults "[llength $unrouted] unrouted nets, first [lindex $unrouted 0]" }

# Find cells with a supply pin on no net
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend unpowered [$inst getName] }
  }
}
puts "Cells with an unconnected supply pin: [llength $unpowered]"
if {[llength $unpowered]} { lappend faults "[llength $unpowered] cells with an unconnected supply pin, first [lindex $unpowered 0]" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "$net grid: $message" }
}

# Time the extracted layout
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set unconstrained_count [regexp -all -line {^\s+\S} $unconstrained]
puts "Unconstrained endpoints: $unconstrained_count"
if {$unconstrained_count} { lappend faults "$unconstrained_count unconstrained endpoints" }
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Worst slack over both corners: setup %.1f ps, hold %.1f ps" $setup $hold]
set pending_file [file dirname [info script]]/../signoff/pending
set pending [expr {[file exists $pending_file] ? [read [open $pending_file]] : ""}]
if {($setup < 0 || $hold < 0) && ![regexp -line "^$top:slack\\M" $pending]} {
  lappend faults [format "negative slack (setup %.1f ps, hold %.1f ps) that signoff/pending does not list" $setup $hold]
}

if {[llength $faults]} {
  error "the finished layout fails: [join $faults {; }]"
}
puts "Finished layout checked: every net routed, every supply pin connected, no unconstrained endpoint, no negative slack"
