# Static IR drop estimate on a saved stage, for judging a floorplan or grid before sign-off
# Instance powers come from a sign-off power report (instance and total_w columns); a cell that the report lacks takes the mean of its master there, or of all cells.
# Feed points come from a bump include file of either polarity. The estimate ranks grids and placements; sign-off's own IR check is the figure that counts.
# The SRAMs' estimated power (macro_mw lines of the limits file) is added to each SRAM, as sign-off adds it.
# Environment: IR_STAGE (stage name), IR_POWER (TSV), IR_BUMPS (power include), IR_LIMITS (limits file), IR_OUT (folder), IR_EDIT (optional script)

source [file dirname [info script]]/common.tcl

set stage $::env(IR_STAGE)
set power_file $::env(IR_POWER)
set bump_file $::env(IR_BUMPS)
set limits_file $::env(IR_LIMITS)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

foreach path [list $power_file $bump_file $limits_file] {
  if {![file readable $path]} { error "no file $path" }
}

load_stage $stage
set block [ord::get_db_block]

# An optional script edits the loaded stage first, to weigh a change of grid or placement before the flow takes it
if {[info exists ::env(IR_EDIT)] && $::env(IR_EDIT) ne ""} {
  puts "Editing the stage with $::env(IR_EDIT)"
  source $::env(IR_EDIT)
}

# Sheet and via resistances as the kit's extraction rules give them; the platform leaves M8 and M9 without any
foreach {layer ohms} {M8 0.401 M9 0.401} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Read the instance powers
set channel [open $power_file]
gets $channel header
set columns [split $header \t]
set name_column [lsearch $columns instance]
set master_column [lsearch $columns cell]
set power_column [lsearch $columns total_w]
if {$name_column < 0 || $master_column < 0 || $power_column < 0} {
  error "$power_file has no instance, cell and total_w columns"
}
set powers [dict create]
set master_sum [dict create]
set master_count [dict create]
set total 0.0
set lines 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set power [lindex $fields $power_column]
  if {![string is double -strict $power]} { error "unread line in $power_file: $line" }
  set master [lindex $fields $master_column]
  dict set powers [string map {\\ {}} [lindex $fields $name_column]] $power
  dict incr master_count $master
  if {![dict exists $master_sum $master]} { dict set master_sum $master 0.0 }
  dict set master_sum $master [expr {[dict get $master_sum $master] + $power}]
  set total [expr {$total + $power}]
  incr lines
}
close $channel
if {$lines == 0} { error "$power_file holds no instance" }
set mean_all [expr {$total / $lines}]

# SRAM power estimates
set channel [open $limits_file]
set macro_mw [dict create]
foreach {match master mw} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} [read $channel]] {
  dict set macro_mw $master $mw
}
close $channel
if {![dict size $macro_mw]} { error "$limits_file gives no macro_mw estimate" }

set matched 0
set by_master 0
set assigned 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set power [dict get $powers $name]
    incr matched
  } elseif {[dict exists $master_count $master]} {
    set power [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr by_master
  } else {
    set power $mean_all
    incr by_master
  }
  if {[dict exists $macro_mw $master]} {
    set power [expr {$power + 1e-3 * [dict get $macro_mw $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set assigned [expr {$assigned + $power}]
}
puts [format "Instance powers: %d from the report, %d from their master's mean, %.1f mW in all (report %.1f mW)" \
  $matched $by_master [expr {$assigned * 1e3}] [expr {$total * 1e3}]]

# Read the feed points of each net and write them as sources
set channel [open $bump_file]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
  # The net's list runs from its sources line to the first line that holds only the closing bracket
  set start [string first "sources.$net = \[" $text]
  if {$start < 0} { error "$bump_file has no sources.$net" }
  set end [string first "\n\]" $text $start]
  if {$end < 0} { error "$bump_file leaves sources.$net open" }
  set list [string range $text $start $end]
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
  if {![llength $points]} { error "$bump_file gives no M9 feed point for $net" }
  set source_file $out_dir/$net.sources.txt
  set channel [open $source_file w]
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  foreach {match x y} $points {
    puts $channel "$x, $y, 2, $volts"
  }
  close $channel
  set_pdnsim_net_voltage -net $net -voltage $volts
  puts "$net: [expr {[llength $points] / 3}] feed points from $bump_file"
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $out_dir/$net.voltage.csv
}
