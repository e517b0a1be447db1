# Floorplan and scan check

source [file dirname [info script]]/../flow/settings.tcl

set def_file $::env(CHECK_DEF)
set result_width 22
source [file dirname [info script]]/check_result.tcl

proc um_of {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Read the layout
puts "Checking $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  puts "FAIL  read                   $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um_of [$die dx]]
set die_height [um_of [$die dy]]
set core_width [um_of [$core dx]]
set core_height [um_of [$core dy]]
set core_x0 [um_of [$core xMin]]
set core_y0 [um_of [$core yMin]]
set core_y1 [um_of [$core yMax]]
set center_x [expr {$die_width / 2}]

# Outline
lassign $die_size frozen_width frozen_height
result outline [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] \
  [format "die %.3f x %.3f um, frozen at %.1f x %.1f" $die_width $die_height $frozen_width $frozen_height]
set min_height [expr {2 * $bank_height + $bus_band_height + 2 * $bank_band_margin}]
result core_height [expr {$core_height >= $min_height - 0.01}] \
  [format "core %.2f um tall, at least %.2f" $core_height $min_height]

# Utilization over the core, taps and fill left out
set cell_area 0.0
set ram_area 0.0
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um_of [$master getWidth]] * [um_of [$master getHeight]]}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } elseif {![$master isFiller] && ![string match *WELLTAP* [$master getType]] && ![string match *ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} { incr placed } else { incr unplaced }
  }
}
set utilization [expr {($cell_area + $ram_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization <= $max_placed_utilization && $unplaced == 0}] \
  [format "%.1f%% of the core (at most %.0f%%), %d cells placed, %d not" \
    [expr {100 * $utilization}] [expr {100 * $max_placed_utilization}] $placed $unplaced]

# Find the SRAMs by role
set rams {}
set unknown {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set known 0
  dict for {role pattern} $ram_patterns {
    lassign $pattern role_master role_name
    if {[[$inst getMaster] getName] eq $role_master && [regexp -- $role_name [$inst getName] match lane]} {
      if {![info exists lane] || $lane eq ""} { set lane - }
      dict set rams $role $lane $inst
      unset -nocomplain lane
      set known 1
      break
    }
  }
  if {!$known} { lappend unknown [$inst getName] }
}
set lanes [expr {[dict exists $rams staging] ? [dict size [dict get $rams staging]] : 0}]
set expected [expr {3 * $lanes + 4}]
set found [expr {[llength [$block getInsts]] ? [tcl::mathop::+ 0 {*}[lmap {role lanes_of} $rams { dict size $lanes_of }]] : 0}]
result sram_roles [expr {$lanes >= 2 && $lanes <= 5 && $found == $expected && ![llength $unknown]}] \
  "$lanes lanes, $found of $expected SRAMs found by role, [llength $unknown] unknown"

# Keep the bus band free of macros
set band_y0 [expr {$core_y0 + ($core_height - $bus_band_height) / 2}]
set band_y1 [expr {$band_y0 + $bus_band_height}]
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um_of [$box yMax]] > $band_y0 && [um_of [$box yMin]] < $band_y1} {
    lappend intruders [$inst getName]
  }
}
result band_keepout [expr {![llength $intruders]}] \
  [format "band y = %.2f to %.2f, macros in it: %s" $band_y0 $band_y1 [expr {[llength $intruders] ? $intruders : "none"}]]

# Place each SRAM flush with its edge, on its slice's outer side, pins toward its lane's logic
# In R0 the pins are on the west edge, and MY (FN in DEF) turns them east.
set west_lanes [expr {$lanes / 2}]
set wrong {}
dict for {role lanes_of} $rams {
  dict for {lane inst} $lanes_of {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    switch -glob -- $role {
      staging - bank0 - weight* { set edge north }
      default { set edge south }
    }
    if {$lane eq "-"} {
      set west [expr {$role in {weight0 drift}}]
    } else {
      set west [expr {$lane < $west_lanes}]
    }
    set want [expr {$west ? "MY" : "R0"}]
    if {$orientation ne $want} {
      lappend wrong "[$inst getName] is $orientation, not $want"
    }
    if {$edge eq "north" && abs([um_of [$box yMax]] - $core_y1) > 0.01} {
      lappend wrong "[$inst getName] is not flush with the north edge"
    }
    if {$edge eq "south" && abs([um_of [$box yMin]] - $core_y0) > 0.01} {
      lappend wrong "[$inst getName] is not flush with the south edge"
    }
    if {$lane ne "-" && ($west != ([um_of [$box xMax]] < $center_x))} {
      lappend wrong "[$inst getName] of lane $lane is on the wrong side of the center"
    }
  }
}
result macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "every SRAM faces its logic"}]

# Pin sides and layers
proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return {} }
  set box [lindex [$bpin getBoxes] 0]
  list [[$box getTechLayer] getName] [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]
}

proc pin_side {bterm} {
  global die_width die_height
  set shape [pin_box $bterm]
  if {![llength $shape]} { return none }
  lassign $shape layer x0 y0 x1 y1
  if {$x0 <= 0.001} { return west }
  if {$x1 >= $die_width - 0.001} { return east }
  if {$y1 >= $die_height - 0.001} { return north }
  if {$y0 <= 0.001} { return south }
  return inside
}

set sides {
  bus_in_* west bus_out_* east fabric_* north prices_* south
  normals_* north reg_* north scan_* north core_* north
}
set misplaced {}
set outside_center {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set want $side; break }
  }
  set side [pin_side $bterm]
  if {$want eq "" || $side ne $want} {
    lappend misplaced "$name on $side"
    continue
  }
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  if {$side in {north south} && $layer ne $edge_pin_layer} {
    lappend misplaced "$name on $layer"
  }
  if {$side in {north south} && abs(($x0 + $x1) / 2 - $center_x) > $die_width / 6} {
    lappend outside_center $name
  }
}
result pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins misplaced, first [lrange $misplaced 0 4]" : "every pin on its edge"}]
result pin_center [expr {![llength $outside_center]}] \
  "[llength $outside_center] north or south pins outside the middle third of the die"

# Match each bus bit's pins on the west and east edges
set mismatched {}
set bus_bits 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match bus_in_* $name]} continue
  incr bus_bits
  set twin [$block findBTerm [string map {bus_in_ bus_out_} $name]]
  if {$twin eq "NULL"} {
    lappend mismatched "$name has no twin"
    continue
  }
  lassign [pin_box $bterm] layer_in x0 y_in
  lassign [pin_box $twin] layer_out x0 y_out
  if {$layer_in ne $layer_out || abs($y_in - $y_out) > 0.0005 || $layer_in ni $bus_pin_layers} {
    lappend mismatched "$name on $layer_in at $y_in, out on $layer_out at $y_out"
  } elseif {$y_in < $band_y0 || $y_in > $band_y1} {
    lappend mismatched "$name outside the band"
  }
}
result bus_pins [expr {$bus_bits > 0 && ![llength $mismatched]}] \
  "$bus_bits bits, [llength $mismatched] mismatched[expr {[llength $mismatched] ? ", first [lindex $mismatched 0]" : ""}]"

# Bus stages in their columns
set stray {}
set column_counts {}
dict for {stage pattern} $bus_stage_patterns {
  set x_center [expr {$die_width * [dict get $bus_column_fractions $stage]}]
  dict set column_counts $stage 0
  foreach inst [$block getInsts] {
    if {![regexp -- $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    dict incr column_counts $stage
    lassign [$inst getLocation] x y
    set x [um_of $x]
    set y [um_of $y]
    if {abs($x - $x_center) > $bus_column_width || $y < $band_y0 - 1 || $y > $band_y1 + 1} {
      lappend stray [$inst getName]
    }
  }
}
result bus_columns [expr {[dict get $column_counts 1] > 0 && [dict get $column_counts 2] > 0 && ![llength $stray]}] \
  "stage flops [dict values $column_counts], [llength $stray] outside their column"

# Clock of a pin, traced back through buffers, inverters and clock gates to a port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set next $candidate; break }
    }
    if {$next eq ""} { return none }
    set iterm $next
  }
  return none
}

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set inputs {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend inputs $iterm
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [scan_loads [$output getNet]] more_inputs more_ports
        lappend inputs {*}$more_inputs
        lappend ports {*}$more_ports
      }
    }
  }
  list $inputs $ports
}

# Trace each chain from scan_in to scan_out
set chain_limit_hit {}
set mixed {}
set broken {}
set bad_ends {}
set chain_domains {}
set total 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
for {set chain 0} {$chain <= $scan_chain_reg} {incr chain} {
  if {$chain < $scan_chains_core} {
    set domain core_clk
  } elseif {$chain == $scan_chain_fabric} {
    set domain fabric_clk
  } else {
    set domain reg_clk
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "$chain has no ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set clocks {}
  while {1} {
    lassign [scan_loads $net] inputs ports
    if {"scan_out\[$chain\]" in $ports} break
    if {[llength $inputs] != 1} {
      lappend broken "chain $chain stops after $length flops"
      set last ""
      break
    }
    set flop [[lindex $inputs 0] getInst]
    dict set clocks [clock_port [$flop findITerm CLK]] 1
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      lappend broken "chain $chain has an open output"
      set last ""
      break
    }
  }
  incr total $length
  if {$length > $scan_chain_limit} { lappend chain_limit_hit "$chain: $length" }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ne $domain} {
    lappend mixed "$chain: [dict keys $clocks]"
  }
  if {$last ne "" && [regexp -- $sync_first_stage [$last getName]]} {
    lappend bad_ends "$chain: [$last getName]"
  }
}
result scan_chains [expr {![llength $broken] && $total == $scan_flops && $scan_flops > 0}] \
  "$total of $scan_flops scan flops on chains[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"
result chain_length [expr {![llength $chain_limit_hit]}] \
  "at most $scan_chain_limit flops a chain[expr {[llength $chain_limit_hit] ? ", over: $chain_limit_hit" : ""}]"
result chain_domain [expr {![llength $mixed]}] \
  "one clock a chain[expr {[llength $mixed] ? ", wrong: [lrange $mixed 0 3]" : ""}]"
result chain_ends [expr {![llength $bad_ends]}] \
  "no chain ends on a synchronizer's first stage[expr {[llength $bad_ends] ? ", wrong: $bad_ends" : ""}]"

# Routing layers: the settings and any signal wire
set top_allowed 7
set layer_faults {}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {![regexp {^M(\d)-M(\d)$} $range match low high] || $high > $top_allowed} {
    lappend layer_faults "$name $range"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer {M8 M9} {
    if {[odb::dbWire_getLayerLength $wire [[ord::get_db_tech] findLayer $layer]] > 0} { incr high_wires }
  }
}
foreach bterm [$block getBTerms] {
  lassign [pin_box $bterm] layer
  if {$layer in {M8 M9} && [$bterm getSigType] ni {POWER GROUND}} { lappend layer_faults "pin [$bterm getName] on $layer" }
}
result routing_layers [expr {![llength $layer_faults] && $high_wires == 0}] \
  "signals on M1 to M$top_allowed[expr {[llength $layer_faults] ? ", faults: $layer_faults" : ""}], $high_wires nets on M8 or M9"

puts "Floorplan check: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}
