# Row timing: two abutted copies of the block, timed flat from the block's own Liberty view at one corner
#
# The west copy's bus_out pins drive the east copy's bus_in pins with no wire between them, and one clock reaches
# both copies' fabric_clk pins. The clock's period, uncertainty and on-chip variation derates are read from the
# functional constraints. One corner is loaded a session. The check writes its figures to ROW_RESULT, one
# "key value" a line, for the summary of both corners.
#
# Environment: ROW_LIB (the view), ROW_CORNER (SS or FF), ROW_CHECKS (setup and/or hold), ROW_SDC, ROW_DIR, ROW_RESULT

set start [clock seconds]
set result_width 18
source [file dirname [info script]]/check_result.tcl

foreach name {ROW_LIB ROW_CORNER ROW_CHECKS ROW_SDC ROW_DIR ROW_RESULT} {
  set $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
file mkdir $ROW_DIR
file delete -force $ROW_RESULT
set figures {}

proc finish {} {
  global checks failures start ROW_CORNER ROW_RESULT figures
  set out [open $ROW_RESULT w]
  foreach {key value} $figures { puts $out "$key $value" }
  puts $out "failures $failures"
  close $out
  puts "Row timing at $ROW_CORNER: [expr {$checks - $failures}] passed, $failures failed ([expr {[clock seconds] - $start}] s)"
  exit [expr {$failures ? 1 : 0}]
}

proc figure {key value} {
  global figures
  lappend figures $key $value
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# The view
set known_checks [expr {[llength $ROW_CHECKS] > 0}]
foreach check $ROW_CHECKS {
  if {$check ni {setup hold}} { set known_checks 0 }
}
if {$ROW_CORNER ni {SS FF} || !$known_checks} {
  result settings 0 "ROW_CORNER '$ROW_CORNER' or ROW_CHECKS '$ROW_CHECKS' not understood"
  finish
}
if {$ROW_LIB eq "" || ![file readable $ROW_LIB]} {
  result view 0 "no view at '$ROW_LIB'"
  finish
}
if {[catch {read_liberty $ROW_LIB} message]} {
  result view 0 "$ROW_LIB: $message"
  finish
}
set cells [get_lib_cells */path_stepper]
if {[llength $cells] != 1} {
  result view 0 "$ROW_LIB holds [llength $cells] cells named path_stepper, not one"
  finish
}
result view 1 "$ROW_LIB, cell [get_full_name [lindex $cells 0]]"

# The bus pins of the view: each bus_out_NAME pairs with bus_in_NAME of the same width
set text [read [set in [open $ROW_LIB]]]
close $in
set widths {}
set has_clock [regexp {pin\s*\(\s*"?fabric_clk"?\s*\)} $text]
foreach {match direction name index} [regexp -all -inline {pin\s*\(\s*"?bus_(in|out)_(\w+)(?:\[(\d+)\])?"?\s*\)} $text] {
  set key $direction/$name
  set width [expr {$index eq "" ? 0 : $index + 1}]
  if {![dict exists $widths $key] || [dict get $widths $key] < $width} { dict set widths $key $width }
}
set bus_names {}
set unpaired {}
set bits 0
dict for {key width} $widths {
  lassign [split $key /] direction name
  if {$direction ne "out"} continue
  if {![dict exists $widths in/$name] || [dict get $widths in/$name] != $width} {
    lappend unpaired bus_out_$name
    continue
  }
  lappend bus_names $name $width
  incr bits [expr {max($width, 1)}]
}
dict for {key width} $widths {
  lassign [split $key /] direction name
  if {$direction eq "in" && ![dict exists $widths out/$name]} { lappend unpaired bus_in_$name }
}
result bus_pins [expr {$has_clock && $bits > 0 && ![llength $unpaired]}] \
  "fabric_clk [expr {$has_clock ? "found" : "missing"}], [llength [dict keys $bus_names]] buses of $bits bits paired[expr {[llength $unpaired] ? ", unpaired: $unpaired" : ""}]"
if {!$has_clock || $bits == 0 || [llength $unpaired]} finish
figure bits $bits

# The fabric clock's period, uncertainty and the on-chip variation derates, from the functional constraints
set sdc ""
if {$ROW_SDC ne "" && [file readable $ROW_SDC]} {
  set sdc [read [set in [open $ROW_SDC]]]
  close $in
}
set found [expr {[regexp -line {^\s*create_clock\s+-name\s+fabric_clk\s+-period\s+([0-9.]+)\s} $sdc -> period]
  + [regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+fabric_clk\]\s*$} $sdc -> setup_uncertainty]
  + [regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+fabric_clk\]\s*$} $sdc -> hold_uncertainty]
  + [regexp -line {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$} $sdc -> early]
  + [regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$} $sdc -> late]}]
result constraints [expr {$found == 5}] [expr {$found == 5
  ? "fabric_clk $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold, derates $early early and $late late, from $ROW_SDC"
  : "read $found of the 5 figures (period, two uncertainties, two derates) from '$ROW_SDC'"}]
if {$found != 5} finish
figure period $period

# Two copies side by side: the west copy's bus_out pins drive the east copy's bus_in pins
set netlist $ROW_DIR/path_stepper_row_$ROW_CORNER.v
set out [open $netlist w]
puts $out "// Written by scripts/row_timing.tcl: two abutted copies of path_stepper, west and east"
puts $out "module path_stepper_row (fabric_clk_west, fabric_clk_east);"
puts $out "  input fabric_clk_west;"
puts $out "  input fabric_clk_east;"
set west_pins {}
set east_pins {}
foreach {name width} $bus_names {
  if {$width > 0} {
    puts $out "  wire \[[expr {$width - 1}]:0\] link_$name;"
  } else {
    puts $out "  wire link_$name;"
  }
  lappend west_pins ".bus_out_$name\(link_$name\)"
  lappend east_pins ".bus_in_$name\(link_$name\)"
}
puts $out "  path_stepper copy_west (.fabric_clk(fabric_clk_west), [join $west_pins {, }]);"
puts $out "  path_stepper copy_east (.fabric_clk(fabric_clk_east), [join $east_pins {, }]);"
puts $out "endmodule"
close $out
if {[catch {read_verilog $netlist; link_design path_stepper_row} message]} {
  result link 0 "$netlist: $message"
  finish
}
result link 1 "$netlist, two copies"

create_clock -name fabric_clk -period $period [get_ports {fabric_clk_west fabric_clk_east}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks fabric_clk]
set endpoints [get_pins copy_east/bus_in_*]

# The worst path to each bus_in pin: slack, arrival at the pin and required time, in ps
proc bus_paths {delay} {
  global endpoints bits
  set ends [find_timing_paths -path_delay $delay -to $endpoints -group_path_count [expr {2 * $bits}] -endpoint_path_count 1]
  set rows {}
  foreach end $ends {
    lappend rows [list [get_full_name [get_property $end endpoint]] [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]]]
  }
  return $rows
}

proc worst {rows column compare} {
  set best [lindex $rows 0 $column]
  foreach row $rows {
    if {[expr [list [lindex $row $column] $compare $best]]} { set best [lindex $row $column] }
  }
  return $best
}

# The copy's own delays, from the view alone: clock-to-bus_out at the west copy, and what the east copy's
# registers need at bus_in before and after the clock edge at its pin
foreach check $ROW_CHECKS {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set rows [bus_paths $delay]
  if {[llength $rows] != $bits} {
    result ${check}_paths 0 "[llength $rows] of the $bits bus_in pins timed for $check"
    finish
  }
  if {$check eq "setup"} {
    set clock_to_out [worst $rows 2 >]
    set need [format %.2f [expr {$period - $setup_uncertainty - [worst $rows 3 <]}]]
    figure clock_to_bus_out_max $clock_to_out
    figure bus_in_setup $need
    puts [format "View at %s: clock-to-bus_out at most %.2f ps; bus_in needed %.2f ps before the clock edge" $ROW_CORNER $clock_to_out $need]
  } else {
    set clock_to_out [worst $rows 2 <]
    set need [format %.2f [expr {[worst $rows 3 >] - $hold_uncertainty}]]
    figure clock_to_bus_out_min $clock_to_out
    figure bus_in_hold $need
    puts [format "View at %s: clock-to-bus_out at least %.2f ps; bus_in held %.2f ps after the clock edge" $ROW_CORNER $clock_to_out $need]
  }
}

# The pair with on-chip variation on the views' delays
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay
set_timing_derate -early $early -net_delay
set_timing_derate -late $late -net_delay
foreach check $ROW_CHECKS {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set rows [bus_paths $delay]
  if {[llength $rows] != $bits} {
    result ${check}_$ROW_CORNER 0 "[llength $rows] of the $bits bus_in pins timed for $check with the derates"
    finish
  }
  set slack [worst $rows 1 <]
  set worst_pin [lindex [lsearch -inline -index 1 $rows $slack] 0]
  figure ${check}_slack $slack
  result ${check}_$ROW_CORNER [expr {$slack >= 0}] "pair slack $slack ps over $bits bits, worst at $worst_pin"
  report_checks -path_delay $delay -to $endpoints -format full_clock_expanded
}

# The pins' clock arrivals may differ by the slack: the east pin may lead the west by the setup slack, and lag it
# by the hold slack. Time the pair again with the east pin's clock moved to each edge of that window.
foreach check $ROW_CHECKS {
  set slack [dict get $figures ${check}_slack]
  if {$slack < 0} continue
  set shift [expr {$check eq "setup" ? -$slack : $slack}]
  set_clock_latency -source $shift [get_ports fabric_clk_east]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set edge [worst [bus_paths $delay] 1 <]
  set_clock_latency -source 0 [get_ports fabric_clk_east]
  result ${check}_edge_$ROW_CORNER [expr {abs($edge) <= 0.5}] \
    [format "east pin's clock moved by %+.2f ps: %s slack %.2f ps" $shift $check $edge]
}

finish
