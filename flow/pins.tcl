# Pin placement

source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [dbu_to_um [$die xMax]]
set die_y1 [dbu_to_um [$die yMax]]
set band_y0 [plan_value band_y0]
set band_y1 [plan_value band_y1]
set half [expr {$pin_depth / 2}]
set center_x [expr {([plan_value center_x0] + [plan_value center_x1]) / 2}]

proc track_grid {layer_name axis} {
  set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGrid$axis]
  list [dbu_to_um [lindex $grid 0]] [dbu_to_um [expr {[lindex $grid 1] - [lindex $grid 0]}]]
}

proc bit_list {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_property $port name }]
}

# Place the through bus
# Bit i of bus_in and bus_out share one height and layer, so that neighbors abut.
# An M6 pin stands clear of the M6 power straps, which begin at the core's edge and would block its wire.
set core_y0 [dbu_to_um [[$block getCoreArea] yMin]]
proc clear_of_m6_straps {y pin_width} {
  global m6_strap core_y0
  dict with m6_strap {
    set phase [expr {fmod($y - $core_y0 - $offset + $width / 2, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    # The pair covers phases 0 to 2 x width + spacing; keep one pin width of space either side
    set pair [expr {2 * $width + $spacing}]
    expr {$phase > $pair + $pin_width && $phase < $pitch - 1.5 * $pin_width}
  }
}
set slots {}
foreach layer $bus_pin_layers {
  lassign [track_grid $layer Y] first pitch
  set step [expr {$bus_pin_tracks * $pitch}]
  set pin_width [dbu_to_um [[$tech findLayer $layer] getWidth]]
  set y [expr {$first + ceil(($band_y0 - $first) / $step) * $step}]
  while {$y <= $band_y1} {
    if {$layer ne "M6" || [clear_of_m6_straps $y $pin_width]} {
      lappend slots [list $y $layer]
    }
    set y [expr {$y + $step}]
  }
}
set slots [lsort -real -index 0 $slots]
set bus_in [concat [bit_list bus_in_data*] [bit_list bus_in_ctrl*]]
set bus_out [concat [bit_list bus_out_data*] [bit_list bus_out_ctrl*]]
set spare [expr {[llength $slots] - [llength $bus_in]}]
if {$spare < 0} {
  error "the bus band holds [llength $slots] pins, fewer than the [llength $bus_in] bus bits"
}
set slots [lrange $slots [expr {$spare / 2}] [expr {$spare / 2 + [llength $bus_in] - 1}]]
foreach in_pin $bus_in out_pin $bus_out slot $slots {
  lassign $slot y layer
  set width [dbu_to_um [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $in_pin -layer $layer -location [list $half $y] -pin_size [list $pin_depth $width]
  place_pin -pin_name $out_pin -layer $layer -location [list [expr {$die_x1 - $half}] $y] -pin_size [list $pin_depth $width]
}
puts "Placed [llength $bus_in] bus bits on each of the west and east edges"

# Place a row of pins on the north or south edge, from x onwards in either direction
lassign [track_grid $edge_pin_layer X] first pitch
set step [expr {$edge_pin_tracks * $pitch}]
set edge_width [dbu_to_um [[$tech findLayer $edge_pin_layer] getWidth]]
proc edge_row {pins y x direction} {
  global first step edge_pin_layer edge_width pin_depth
  set x [expr {$first + round(($x - $first) / $step) * $step}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $edge_pin_layer -location [list $x $y] -pin_size [list $edge_width $pin_depth]
    set x [expr {$x + $direction * $step}]
  }
}

# Place the north pins either side of the center column's middle, and core_clk at the die's middle
# The clock tree's trunk then reaches the west lane as soon as the east lanes, which shortens the balanced tree.
set west_of_middle [concat [bit_list scan_in*] [bit_list reg_rdata*] reg_ack [bit_list reg_wdata*] \
  [bit_list reg_addr*] reg_write reg_req reg_rst_n reg_clk]
set east_of_middle [concat core_rst_n normals_valid normals_ready [bit_list normals_data*] scan_en [bit_list scan_out*]]
set north_y [expr {$die_y1 - $half}]
edge_row [lreverse $west_of_middle] $north_y [expr {$center_x - $step}] -1
edge_row $east_of_middle $north_y [expr {$center_x + $step}] 1
edge_row core_clk $north_y [expr {$die_x1 / 2}] 1

# Place fabric_clk and fabric_rst_n on the north edge, a set distance west of core_clk
# From near the die's middle the fabric tree drops to the bus band and branches east and west to the two stage columns.
# On the west edge an abutted neighbor would cover them. They must stand clear of every other north pin.
set fabric_x [expr {$die_x1 / 2 - $fabric_pin_offset}]
edge_row {fabric_clk fabric_rst_n} $north_y $fabric_x 1
set fabric_pins [list fabric_clk fabric_rst_n]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $fabric_pins || [llength [$bterm getBPins]] == 0} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[dbu_to_um [$box yMax]] < $die_y1 - 0.001} continue
  foreach fabric_pin $fabric_pins {
    set fbox [lindex [[lindex [[$block findBTerm $fabric_pin] getBPins] 0] getBoxes] 0]
    set distance [dbu_to_um [expr {abs(([$box xMin] + [$box xMax]) - ([$fbox xMin] + [$fbox xMax])) / 2}]]
    if {$distance < $step - 0.001} {
      error [format "%s stands %.3f um from %s, less than the %.3f um pin step" $fabric_pin $distance $name $step]
    }
  }
}
set core_clk_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set fabric_clk_box [lindex [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBoxes] 0]
puts [format "Placed fabric_clk %.3f um west of core_clk, fabric_rst_n beside it, on the north edge" \
  [dbu_to_um [expr {([$core_clk_box xMin] - [$fabric_clk_box xMin])}]]]

# Center the prices pins in the gap between the two south tables
# The drift and factor tables stand on the south edge either side of these pins. A pin under a table's corner would
# draw its wire through the narrow channel below the table, where the wires of the pins beside it already crowd.
set south [concat prices_valid prices_ready [bit_list prices_step*] [bit_list prices_path*] [bit_list prices_data*]]
set rams [find_rams]
set gap_x0 [expr {[plan_value center_x0] + [dbu_to_um [[[dict get $rams drift -] getMaster] getWidth]]}]
set gap_x1 [expr {[plan_value center_x1] - [dbu_to_um [[[dict get $rams factor -] getMaster] getWidth]]}]
set south_width [expr {[llength $south] * $step}]
if {$south_width > $gap_x1 - $gap_x0} {
  error [format "the prices pins need %.2f um, and the south tables leave %.2f um" $south_width [expr {$gap_x1 - $gap_x0}]]
}
edge_row $south $half [expr {($gap_x0 + $gap_x1 - $south_width) / 2}] 1
puts [format "Prices pins from x = %.2f um, %.2f um clear of each south table" \
  [expr {($gap_x0 + $gap_x1 - $south_width) / 2}] [expr {($gap_x1 - $gap_x0 - $south_width) / 2}]]

# Check that every pin is placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  error "pins left unplaced: [lrange $missing 0 9]"
}

save_stage 2_pins
