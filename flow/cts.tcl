# Clock tree

source [file dirname [info script]]/common.tcl

load_stage 9_place

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their gated nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops, so they rejoin the register tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -max_skew $max_skew -repair_clock_nets

# Hang the SRAM clock pins on their clock gates again
# A gate drives the 26 fF clock pin of its SRAM, so it is upsized and moved beside that pin.
set db [ord::get_db]
set ram_gates {}
foreach {pin net} $ram_clocks {
  $pin connect $net
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} { error "the clock of [[$pin getInst] getName] has no driver" }
  if {![regexp {^ICGx\d+_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] match vt]} {
    error "the clock of [[$pin getInst] getName] is driven by [[$gate getMaster] getName], not a clock gate"
  }
  $gate swapMaster [$db findMaster ${ram_gate_master}_ASAP7_75t_$vt]
  set box [$pin getBBox]
  set ram_box [[$pin getInst] getBBox]
  set y [expr {[$box yMin] - [[$gate getMaster] getHeight]}]
  if {[$box xMin] - [$ram_box xMin] < [$ram_box xMax] - [$box xMax]} {
    set x [expr {[$ram_box xMin] - [[$gate getMaster] getWidth] - [um 0.5]}]
  } else {
    set x [expr {[$ram_box xMax] + [um 0.5]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ram_gates $pin $gate
}
detailed_placement

# Time the built tree
# The port budgets count from the tree's mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock the SRAMs ahead of the registers
# A gate on a leaf net clocks its SRAM a gate delay after the registers, so it moves up the tree one buffer at a time until its SRAM leads the register mean by ram_clock_lead. A small lead takes some hold off the SRAM inputs, and one buffer stage more would leave the skew budget.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_register_clock == 1"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}
set block [ord::get_db_block]
for {set round 0} {$round < 4} {incr round} {
  set mean [mean_register_arrival core_clk]
  set moved 0
  foreach {pin gate} $ram_gates {
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    if {$arrival <= $mean - $ram_clock_lead} continue
    set gate_clock [$gate findITerm CLK]
    set leaf [$gate_clock getNet]
    set buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
    $gate_clock disconnect
    $gate_clock connect [[$buffer findITerm A] getNet]
    if {[llength [$leaf getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
    incr moved
  }
  puts [format "SRAM clock round %d: register mean %.1f ps, %d gates moved up" $round $mean $moved]
  if {!$moved} break
  estimate_parasitics -placement
}
set mean [mean_register_arrival core_clk]
foreach {pin gate} $ram_gates {
  set name [[$pin getInst] getName]
  puts [format "  %-55s clock %6.1f ps, %+6.1f against the register mean" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]]
}
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Repair setup and hold
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing 10_cts

save_stage 10_cts
