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
set ::port_hold_allowance $routing_hold_allowance
set ::port_setup_allowance $routing_setup_allowance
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
for {set round 0} {$round < $ram_clock_rounds} {incr round} {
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

# Delay SRAMs that lead by more than the skew budget allows
# A gate that the tree builder hung on an upper net can clock its SRAM 50 ps ahead of the registers, so a clock buffer goes in front of such a gate, one a round, until the lead is within ram_clock_window of ram_clock_lead.
set delay_buffers 0
for {set round 0} {$round < $ram_clock_rounds} {incr round} {
  set mean [mean_register_arrival core_clk]
  set delayed 0
  foreach {pin gate} $ram_gates {
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    if {$arrival >= $mean - $ram_clock_lead - $ram_clock_window} continue
    set box [$gate getBBox]
    set location [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
    insert_buffer -buffer_cell $ram_delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
      -location $location -buffer_name ram_clock_delay -net_name ram_clock_delay
    incr delayed
  }
  puts [format "SRAM delay round %d: register mean %.1f ps, %d gates delayed" $round $mean $delayed]
  incr delay_buffers $delayed
  if {!$delayed} break
  detailed_placement
  estimate_parasitics -placement
}
puts "SRAM clock delay buffers: $delay_buffers"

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

# Give every clock buffer and gate its own straps
# A core clock buffer may lose 1.6% of its supply, VDD drop and VSS rise together, and much of that is lost in the M1 and M2 rails on the way to the next M5 strap. A short M5 pair in the gap nearest each clock cell meets M6 straps of both nets and joins the cell's rails straight to the grid.
set core [$block getCoreArea]
set pitch [um [dict get $m5_strap pitch]]
set width [um [dict get $m5_strap width]]
set spacing [um [dict get $m5_strap spacing]]
# A slot pair sits midway between two regular pairs, half a pitch right of one. The grid's offset gives the first strap's center line.
set slot_offset [expr {[$core xMin] + [um [dict get $m5_strap offset]] - $width / 2 + $pitch / 2}]
set pair_width [expr {2 * $width + $spacing}]
set reach [um $clock_site_reach]
set layer [[ord::get_db_tech] findLayer M5]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [um $clock_site_macro_space]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set first_net [expr {[dict get $m5_strap first] eq "VSS" ? "VSS" : "VDD"}]
set second_net [expr {$first_net eq "VSS" ? "VDD" : "VSS"}]
set wires [dict create $first_net [odb::dbSWire_create [$block findNet $first_net] ROUTED] \
  $second_net [odb::dbSWire_create [$block findNet $second_net] ROUTED]]
set slots [dict create]
foreach inst [$block getInsts] {
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
  }
  if {!$clock_cell || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set slot [expr {round(double($center_x - $slot_offset - $pair_width / 2) / $pitch)}]
  set x0 [expr {$slot_offset + $slot * $pitch}]
  set y0 [expr {max([$core yMin], $center_y - $reach)}]
  set y1 [expr {min([$core yMax], $center_y + $reach)}]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 + $pair_width <= $kx0 || $x0 >= $kx1} continue
    if {$center_y >= $ky1} { set y0 [expr {max($y0, $ky1)}] } elseif {$center_y <= $ky0} { set y1 [expr {min($y1, $ky0)}] } else { set y1 $y0 }
  }
  # End each pair in mid-row, clear of the rails' via stacks, whose pads would leave a notch at a strap's end.
  set row [um $row_height]
  set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin] - $row / 2) / $row)) * $row + $row / 2}]
  set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin] - $row / 2) / $row)) * $row + $row / 2}]
  if {$y1 - $y0 < [um 1.0]} continue
  dict lappend slots $slot [list $y0 $y1]
}
set segments 0
dict for {slot spans} $slots {
  set x0 [expr {$slot_offset + $slot * $pitch}]
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign [lindex $merged end] last_y0 last_y1
    if {[llength $merged] && [lindex $span 0] <= $last_y1} {
      lset merged end [list $last_y0 [expr {max($last_y1, [lindex $span 1])}]]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span y0 y1
    odb::dbSBox_create [dict get $wires $first_net] $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
    odb::dbSBox_create [dict get $wires $second_net] $layer [expr {$x0 + $width + $spacing}] $y0 [expr {$x0 + $pair_width}] $y1 STRIPE
    incr segments
  }
}
puts "Clock cell straps: $segments M5 pairs in [dict size $slots] gaps"
pdngen -reset
define_pdn_grid -existing -name clock_sites
add_pdn_connect -grid clock_sites -layers {M2 M5}
add_pdn_connect -grid clock_sites -layers {M5 M6}
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage_timing 10_cts

save_stage 10_cts
