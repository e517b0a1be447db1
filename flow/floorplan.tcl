# Floorplan

source [file dirname [info script]]/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
  read_lef $lef
}
read_timing_views
read_verilog $netlist
link_design $top
read_constraints

# Count cell and SRAM area
set cell_area 0.0
set ram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set rams [find_rams]
set lanes [dict size [dict get $rams staging]]
puts [format "Netlist: %.0f um2 of cells, %.0f um2 of SRAM, %d lanes" $cell_area $ram_area $lanes]

# Place the core inside the frozen die
# The core keeps the margin on the south and west edges and takes whole steps of the grids from what is left.
# Its height is a multiple of 2.16 um (8 rows, 45 M4 tracks), so the SRAMs flush with the north edge keep their M4 pins on tracks, which the router needs to reach them.
lassign $die_size die_width die_height
set row_step [expr {8 * $row_height}]
set site_pair [expr {2 * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_step + 1e-9) * $row_step}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_pair + 1e-9) * $site_pair}]
set min_height [expr {2 * $bank_height + $bus_band_height + 2 * $bank_band_margin}]
if {$core_height < $min_height} {
  error [format "the core is %.3f um tall, less than the %.3f um that the banks and the bus band need" $core_height $min_height]
}
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $ram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Divide the width into lanes and the center column
# The center column holds the south tables with the price pins between them, and the north pins.
set pin_pitch [expr {$edge_pin_tracks * [dbu_to_um [[[ord::get_db_tech] findLayer $edge_pin_layer] getPitch]]}]
set south_pins [llength [get_ports prices_*]]
set north_pins [expr {[llength [all_inputs]] + [llength [all_outputs]] - $south_pins \
  - [llength [get_ports bus_*]] - [llength [get_ports fabric_*]]}]
set drift_master [[dict get $rams drift - ] getMaster]
set factor_master [[dict get $rams factor -] getMaster]
set weight_master [[dict get $rams weight0 -] getMaster]
set south_width [expr {[dbu_to_um [$drift_master getWidth]] + [dbu_to_um [$factor_master getWidth]] \
  + 2 * $pin_channel + $south_pins * $pin_pitch}]
set north_width [expr {2 * [dbu_to_um [$weight_master getWidth]] + 2 * $pin_channel + $north_pins * $pin_pitch}]
set center_width [snap [expr {max($south_width, $north_width)}] [expr {2 * $site_width}]]
set lane_width [expr {($core_width - $center_width) / $lanes}]
set west_lanes [expr {$lanes / 2}]
set center_x0 [expr {$core_margin + $west_lanes * $lane_width}]
set center_x1 [expr {$center_x0 + $center_width}]
puts [format "Lanes %.2f um wide, center column %.2f um from x = %.2f" $lane_width $center_width $center_x0]

# Center the bus band on the core
set pins_per_um 0.0
foreach layer $bus_pin_layers {
  set pitch [dbu_to_um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set pins_per_um [expr {$pins_per_um + 1.0 / ($bus_pin_tracks * $pitch)}]
}
set band_height [expr {max($bus_band_height, [llength [get_ports bus_in_*]] / $pins_per_um)}]
set band_y0 [snap [expr {$core_margin + ($core_height - $band_height) / 2}] $row_height]
set band_y1 [snap [expr {$band_y0 + $band_height}] $row_height]
puts [format "Bus band from y = %.3f to %.3f" $band_y0 $band_y1]

foreach {name value} [list lanes $lanes west_lanes $west_lanes lane_width $lane_width \
    center_x0 $center_x0 center_x1 $center_x1 band_y0 $band_y0 band_y1 $band_y1 \
    cell_area $cell_area ram_area $ram_area] {
  set_plan_value $name $value
}

save_stage 1_floorplan
