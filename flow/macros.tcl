# Macro placement

source [file dirname [info script]]/common.tcl

load_stage 2_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set core_y1 [dbu_to_um [$core yMax]]
set lanes [plan_value lanes]
set west_lanes [plan_value west_lanes]
set lane_width [plan_value lane_width]
set center_x0 [plan_value center_x0]
set center_x1 [plan_value center_x1]
set rams [find_rams]

proc width_of {inst} { dbu_to_um [[$inst getMaster] getWidth] }
proc height_of {inst} { dbu_to_um [[$inst getMaster] getHeight] }

# Place one SRAM by its lower-left corner; MY puts its pins on the east edge.
proc put_ram {inst x y orientation} {
  global site_width
  set x [expr {round($x / $site_width) * $site_width}]
  puts [format "  %-12s %-6s at (%.3f, %.3f) %s" [[$inst getMaster] getName] $orientation $x $y [$inst getName]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Span of the pins on one edge, by the ports' own shapes
proc edge_pin_span {prefixes} {
  set x0 1e9
  set x1 -1e9
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} { set match 1 }
    }
    if {!$match} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {min($x0, [dbu_to_um [$box xMin]])}]
    set x1 [expr {max($x1, [dbu_to_um [$box xMax]])}]
  }
  list $x0 $x1
}

# Check that a lane's SRAMs fit in its slice
# At 350 um the slices hold four lanes at most: with five, the staging RAM, the gap and bank 0 (16.7 + 8 + 33.3 um) overrun a 51 um slice.
set staging_width [width_of [dict get $rams staging 0]]
set bank_width [width_of [dict get $rams bank0 0]]
set north_row [expr {$staging_width + $ram_gap + $bank_width}]
if {$north_row > $lane_width || $bank_width > $lane_width} {
  error [format "the lanes' north SRAMs need %.2f um, more than the %.2f um slice of each of %d lanes: the outline holds fewer lanes" \
    $north_row $lane_width $lanes]
}

# Place each lane's SRAMs on the side of its slice away from the center
# Western lanes are mirrored, so that every SRAM's pins face its own lane's logic.
puts "Lane SRAMs"
for {set lane 0} {$lane < $lanes} {incr lane} {
  set staging [dict get $rams staging $lane]
  set bank0 [dict get $rams bank0 $lane]
  set bank1 [dict get $rams bank1 $lane]
  if {$lane < $west_lanes} {
    set outer [expr {$core_x0 + $lane * $lane_width}]
    put_ram $staging $outer [expr {$core_y1 - [height_of $staging]}] MY
    put_ram $bank0 [expr {$outer + [width_of $staging] + $ram_gap}] [expr {$core_y1 - [height_of $bank0]}] MY
    put_ram $bank1 $outer $core_y0 MY
  } else {
    set outer [expr {$center_x1 + ($lane - $west_lanes + 1) * $lane_width}]
    put_ram $staging [expr {$outer - [width_of $staging]}] [expr {$core_y1 - [height_of $staging]}] R0
    put_ram $bank0 [expr {$outer - [width_of $staging] - $ram_gap - [width_of $bank0]}] \
      [expr {$core_y1 - [height_of $bank0]}] R0
    put_ram $bank1 [expr {$outer - [width_of $bank1]}] $core_y0 R0
  }
}

# Place the weight tables either side of the north pins
puts "Shared SRAMs"
lassign [edge_pin_span {normals_ reg_ core_rst scan_}] north_x0 north_x1
set weight0 [dict get $rams weight0 -]
set weight1 [dict get $rams weight1 -]
put_ram $weight0 [expr {max($center_x0, $north_x0 - $pin_channel - [width_of $weight0])}] \
  [expr {$core_y1 - [height_of $weight0]}] MY
put_ram $weight1 [expr {min($center_x1 - [width_of $weight1], $north_x1 + $pin_channel)}] \
  [expr {$core_y1 - [height_of $weight1]}] R0

# Place the drift and factor tables either side of the prices pins
lassign [edge_pin_span {prices_}] south_x0 south_x1
set drift [dict get $rams drift -]
set factor [dict get $rams factor -]
put_ram $drift [expr {max($center_x0, $south_x0 - $pin_channel - [width_of $drift])}] $core_y0 MY
put_ram $factor [expr {min($center_x1 - [width_of $factor], $south_x1 + $pin_channel)}] $core_y0 R0

# Keep every macro out of the bus band
set band_y0 [plan_value band_y0]
set band_y1 [plan_value band_y1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[dbu_to_um [$box yMax]] > $band_y0 && [dbu_to_um [$box yMin]] < $band_y1} {
    error "macro [$inst getName] reaches into the bus band"
  }
}

save_stage 3_macros
