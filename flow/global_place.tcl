# Global placement

source [file dirname [info script]]/common.tcl

load_stage 6_scan_swap

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fence the through-bus stages into columns, centered at the fractions of the die's width that bus_column_fractions gives
# The segment inside the block then spans half the width, and so does the crossing from one copy's stage 2 to the next copy's stage 1 in an abutted row.
set die_width [dbu_to_um [[$block getDieArea] xMax]]
set band_y0 [plan_value band_y0]
set band_y1 [plan_value band_y1]
dict for {stage pattern} $bus_stage_patterns {
  set x_center [expr {$die_width * [dict get $bus_column_fractions $stage]}]
  set x0 [snap [expr {$x_center - $bus_column_width / 2}] $site_width]
  set x1 [snap [expr {$x_center + $bus_column_width / 2}] $site_width]
  set region [odb::dbRegion_create $block bus_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $x0] [um $band_y0] [um $x1] [um $band_y1]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no flop of bus stage $stage matches $pattern"
  }
  puts [format "Bus stage %d: %d flops fenced in x = %.2f to %.2f" $stage $count $x0 $x1]
}

# Place for timing and routability
# The through bus takes about 60% of the M4 and M6 tracks across the band, so the placer must see routing demand and thin out the lanes' cells under it.
global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_global_place
