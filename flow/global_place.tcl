# Global placement

source [file dirname [info script]]/common.tcl

load_stage 6_scan_swap

set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fence the through-bus stages into columns at one and two thirds of the die
# Each of the three wire segments is then about a third of the width and needs no repeaters.
set die_width [dbu_to_um [[$block getDieArea] xMax]]
set band_y0 [plan_value band_y0]
set band_y1 [plan_value band_y1]
dict for {stage pattern} $bus_stage_patterns {
  set x_center [expr {$die_width * $stage / 3.0}]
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

# Fence the lanes' output buffers beside the center column, west lanes on the west side and east lanes on the east
if {$output_buffer_fences} {
  set lanes [plan_value lanes]
  set west_lanes [plan_value west_lanes]
  set core_y0 [dbu_to_um [[$block getCoreArea] yMin]]
  set flops {west {} east {}}
  set area {west 0.0 east 0.0}
  foreach inst [$block getInsts] {
    if {![regexp -- $output_buffer_pattern [$inst getName] -> lane] || ![[$inst getMaster] isSequential]} continue
    set side [expr {$lane < $west_lanes ? "west" : "east"}]
    dict lappend flops $side $inst
    set master [$inst getMaster]
    dict set area $side [expr {[dict get $area $side] + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  foreach side {west east} {
    if {![llength [dict get $flops $side]]} {
      error "no output buffer flop of the $side lanes matches $output_buffer_pattern"
    }
    set height [snap [expr {[dict get $area $side] / $output_buffer_fence_density / $output_buffer_fence_width}] $row_height]
    if {$side eq "west"} {
      set x1 [snap [plan_value center_x0] $site_width]
      set x0 [snap [expr {$x1 - $output_buffer_fence_width}] $site_width]
    } else {
      set x0 [snap [plan_value center_x1] $site_width]
      set x1 [snap [expr {$x0 + $output_buffer_fence_width}] $site_width]
    }
    set y0 [snap $core_y0 $row_height]
    set y1 [expr {$y0 + $height}]
    if {$y1 > $band_y0} {
      error [format "the %s output buffer fence reaches y = %.2f, into the bus band" $side $y1]
    }
    set region [odb::dbRegion_create $block output_buffers_$side]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    foreach inst [dict get $flops $side] {
      $region addInst $inst
    }
    puts [format "Output buffers of the %s lanes: %d flops (%.0f um2) fenced in x = %.2f to %.2f, y = %.2f to %.2f" \
      $side [llength [dict get $flops $side]] [dict get $area $side] $x0 $x1 $y0 $y1]
  }
}

# Place for timing and routability
# The through bus takes about 60% of the M4 and M6 tracks across the band, so the placer must see routing demand and thin out the lanes' cells under it.
global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_global_place
