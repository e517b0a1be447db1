# Bump feed points at one polarity of the checkerboard
# tclsh scripts/bumps.tcl [-polarity home|swapped] DEF > signoff/LEVEL.power.POLARITY.toml
# tclsh scripts/bumps.tcl [-polarity home|swapped] -estimate WIDTH HEIGHT > signoff/LEVEL.power.POLARITY.toml
# At home polarity the bump in the die's lower-left corner is VDD. The swapped polarity is what every other copy in an east-west row of the 350 um die sees (seven bump pitches), and what a row stacked an odd number of pitches away sees.

set bump_pitch 50.0
set pad_size 16.0
set point_step 4.0
set strap_layer M9

# Without a layout, the M9 straps follow the power grid's settings: width, spacing, pitch, and the offset of the first (VSS) strap's center from the core edge, in um.
set estimate_strap {2.0 1.0 6.25 2.59}
set estimate_core_margin 2.16

proc usage {} {
  puts stderr "usage: tclsh scripts/bumps.tcl \[-polarity home|swapped\] DEF | -estimate WIDTH HEIGHT"
  exit 2
}

# Read the die and the M9 straps from a DEF
# The file is read a line at a time because a placed DEF runs to hundreds of megabytes.
proc read_def_straps {path} {
  global strap_layer
  set channel [open $path]
  set units ""
  set die ""
  set net ""
  set section ""
  set straps {VDD {} VSS {}}
  set segment "(?:ROUTED|NEW)\\s+$strap_layer\\s+(\\d+)\\s+(?:\\+\\s+SHAPE\\s+\\w+\\s+)?\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s*\\(\\s*(\\*|-?\\d+)\\s+(\\*|-?\\d+)\\s*\\)"
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
      if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
      }
      if {[regexp {^SPECIALNETS\s} $line]} {
        set section special
      }
      continue
    }
    if {[regexp {^END SPECIALNETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net $name
    }
    if {$net ni {VDD VSS} || [string first " $strap_layer " $line] < 0} continue
    if {![regexp -- $segment $line -> width xa ya xb yb]} continue
    if {($xb ne "*" && $xb != $xa) || $yb eq "*"} continue
    dict lappend straps $net [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}] $width]
  }
  close $channel
  if {$units eq ""} {
    error "$path has no UNITS DISTANCE MICRONS line"
  }
  if {$die eq ""} {
    error "$path has no rectangular DIEAREA"
  }
  if {$section eq ""} {
    error "$path has no SPECIALNETS section"
  }
  set die [lmap value $die { expr {double($value) / $units} }]
  foreach net {VDD VSS} {
    if {![llength [dict get $straps $net]]} {
      error "$path has no vertical $strap_layer straps on $net"
    }
    dict set straps $net [lmap strap [dict get $straps $net] { lmap value $strap { expr {double($value) / $units} } }]
  }
  return [list $die $straps]
}

# Lay out the M9 straps from the grid settings
proc estimate_straps {width height} {
  global estimate_strap estimate_core_margin
  lassign $estimate_strap strap_width spacing pitch offset
  set die [list 0.0 0.0 $width $height]
  set low $estimate_core_margin
  set high [expr {$height - $estimate_core_margin}]
  set straps {VDD {} VSS {}}
  for {set x [expr {$estimate_core_margin + $offset}]} {$x + $strap_width * 1.5 + $spacing < $width - $estimate_core_margin} {set x [expr {$x + $pitch}]} {
    dict lappend straps VSS [list $x $low $high $strap_width]
    dict lappend straps VDD [list [expr {$x + $strap_width + $spacing}] $low $high $strap_width]
  }
  return [list $die $straps]
}

# Center a bump array on one axis, pads inside the die
proc bump_positions {low high} {
  global bump_pitch pad_size
  set length [expr {$high - $low}]
  set count [expr {int(floor(($length - $pad_size) / $bump_pitch)) + 1}]
  set first [expr {$low + ($length - ($count - 1) * $bump_pitch) / 2}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$first + $index * $bump_pitch}]
  }
  return $positions
}

# Parse the command line
set polarity home
if {[lindex $argv 0] eq "-polarity"} {
  set polarity [lindex $argv 1]
  if {$polarity ni {home swapped}} usage
  set argv [lrange $argv 2 end]
}
if {[lindex $argv 0] eq "-estimate"} {
  if {[llength $argv] != 3} usage
  lassign [estimate_straps [lindex $argv 1] [lindex $argv 2]] die straps
  set source "an estimated die of [lindex $argv 1] x [lindex $argv 2] um"
} elseif {[llength $argv] == 1} {
  lassign [read_def_straps [lindex $argv 0]] die straps
  set source [lindex $argv 0]
} else {
  usage
}
lassign $die die_x0 die_y0 die_x1 die_y1
puts stderr [format "Die %.3f x %.3f um, %d VDD and %d VSS straps on %s" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [llength [dict get $straps VDD]] [llength [dict get $straps VSS]] $strap_layer]

# Place the checkerboard and drop feed points on the straps under each pad
set half [expr {$pad_size / 2}]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set columns [bump_positions $die_x0 $die_x1]
set rows [bump_positions $die_y0 $die_y1]
foreach column_index [lsearch -all $columns *] bump_x $columns {
  foreach row_index [lsearch -all $rows *] bump_y $rows {
    set even [expr {($column_index + $row_index) % 2 == 0}]
    set net [expr {$even == ($polarity eq "home") ? "VDD" : "VSS"}]
    dict incr bumps $net
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap x y_low y_high width
      if {abs($x - $bump_x) > $half} continue
      for {set y [expr {$bump_y - $half}]} {$y <= $bump_y + $half + 1e-6} {set y [expr {$y + $point_step}]} {
        if {$y < $y_low || $y > $y_high} continue
        dict lappend points $net [format {["%s", %.3f, %.3f]} $strap_layer $x $y]
        incr found
      }
    }
    if {!$found} {
      error [format "no %s strap under the bump at (%.1f, %.1f)" $net $bump_x $bump_y]
    }
  }
}
puts stderr [format "%s polarity, %d columns by %d rows of bumps: %d VDD, %d VSS, %d and %d feed points" \
  $polarity [llength $columns] [llength $rows] [dict get $bumps VDD] [dict get $bumps VSS] \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]

# Write the include file
puts "# Generated by scripts/bumps.tcl from $source. Do not edit."
puts "# Bumps on a [format %g $bump_pitch] um checkerboard at $polarity polarity ([dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS), each fed through its net's $strap_layer straps under a [format %g $pad_size] um pad."
puts ""
puts "\[power\]"
foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach point [dict get $points $net] {
    puts "  $point,"
  }
  puts "\]"
}
