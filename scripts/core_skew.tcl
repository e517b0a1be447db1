# Core clock skew check

set start [clock seconds]

# common.tcl wants the flow's variables, which a check run outside make may lack
foreach name {NETLIST SDC_FILES LAYOUT_DIR} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
source [file dirname [info script]]/../flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set db_file [setting CORE_SKEW_DB ""]
set spef_file [setting CORE_SKEW_SPEF ""]
set corner_tag [setting CORE_SKEW_CORNER SS]
set limit [setting CORE_SKEW_LIMIT 60]
set clock_name [setting CORE_SKEW_CLOCK core_clk]
set expected_rams [setting CORE_SKEW_RAMS ""]
set work_dir [setting CORE_SKEW_DIR build/clock_checks]
set sdc_files [list [setting CORE_SKEW_SDC constraints/path_stepper_func.sdc]]

set result_width 18
source [file dirname [info script]]/check_result.tcl

proc finish {} {
  global checks failures corner_tag start
  puts "Core skew at $corner_tag: [expr {$checks - $failures}] passed, $failures failed ([expr {[clock seconds] - $start}] s)"
  exit [expr {$failures ? 1 : 0}]
}

proc plain {name} {
  string map {\\ ""} $name
}

# Pick one corner
# Only this corner is defined, so every arrival below belongs to it.
set corner ""
dict for {name tag} $corners {
  if {$tag eq $corner_tag} { set corner $name }
}
if {$corner eq ""} {
  result corner 0 "$corner_tag is none of the flow's corners ([dict values $corners])"
  finish
}
puts "Core skew of $clock_name at $corner_tag ($corner), limit $limit ps"

# Read the libraries of that corner
# The SRAM views are copied into the work folder, named as the flow names them.
file mkdir $work_dir
set layout_dir $work_dir
define_corners $corner
foreach lib [corner_libs $corner_tag] {
  read_liberty -corner $corner $lib
}
foreach lib $ram_libs {
  read_liberty -corner $corner [ram_view $lib $corner]
}

# Read the layout
puts "Reading $db_file"
if {$db_file eq "" || ![file readable $db_file] || [catch {read_db $db_file} message]} {
  result layout 0 "cannot read '$db_file'[expr {[info exists message] ? ": $message" : ""}]"
  finish
}
set block [ord::get_db_block]
result layout 1 "$db_file, [llength [$block getInsts]] instances"

# Extract only, when asked for parasitics in place of hand-off ones
# The platform's rules hold one model, so the file serves every corner.
set extract_to [setting CORE_SKEW_EXTRACT ""]
if {$extract_to ne ""} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $extract_to]
  write_spef $extract_to
  puts "Wrote $extract_to in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Read the parasitics, or estimate them from placement on a layout not yet routed
# The estimate serves to judge the tree before detailed routing, and is reported as such.
set estimate [setting CORE_SKEW_ESTIMATE ""]
if {$estimate eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  result spef 1 "none, wires estimated from placement"
} elseif {$estimate ne ""} {
  result spef 0 "unknown estimate '$estimate'"
  finish
} else {
  puts "Reading $spef_file"
  if {$spef_file eq "" || ![file readable $spef_file]} {
    result spef 0 "no SPEF at '$spef_file'"
    finish
  }
  if {[catch {read_spef $spef_file} message]} {
    result spef 0 "$spef_file could not be read: $message"
    finish
  }
  result spef 1 $spef_file
}

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_constraints
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  result clock 0 "the constraints define no clock $clock_name"
  finish
}
set_propagated_clock $clock
puts "Clock $clock_name, period [get_property $clock period] ps, propagated"

# Trace the tree from its port
# Buffers and inverters are followed to their output, clock gates to GCLK, and every other clock pin is a sink.
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  result trace 0 "no port $clock_name with a net"
  finish
}
set pending [list [$port getNet]]
set seen {}
set clock_drivers [list $clock_name]
set traced {}
set gates 0
set buffers 0
set others {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [plain [$inst getName]/[$mterm getName]]
    if {[$master isBlock]} {
      dict set traced $pin_name sram
      continue
    }
    set next ""
    if {[$mterm getSigType] eq "CLOCK"} {
      set gated [$inst findITerm GCLK]
      if {$gated eq "NULL"} {
        dict set traced $pin_name flop
        continue
      }
      set next $gated
      incr gates
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      foreach candidate [$inst getITerms] {
        if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set next $candidate }
      }
      incr buffers
    } else {
      lappend others $pin_name
      continue
    }
    if {$next ne "" && [$next getNet] ne "NULL"} {
      lappend clock_drivers [plain [$inst getName]/[[$next getMTerm] getName]]
      lappend pending [$next getNet]
    }
  }
}
puts [format "Traced %d clock nets: %d buffers or inverters, %d clock gates, %d flop and %d SRAM clock pins, %d other loads" \
  [dict size $seen] $buffers $gates [llength [dict keys [dict filter $traced value flop]]] \
  [llength [dict keys [dict filter $traced value sram]]] [llength $others]]
if {[llength $others]} {
  puts "  other loads, first: [lrange $others 0 4]"
}

# Check the parasitics of the clock nets
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set listed 0
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line match count]} {
    incr counted $count
  } elseif {[regexp {^\s+(\S+)$} $line match name]} {
    dict set missing [plain $name] 1
    incr listed
  }
}
set bare {}
foreach driver $clock_drivers {
  if {[dict exists $missing $driver]} { lappend bare $driver }
}
result clock_parasitics [expr {$listed == $counted && ![llength $bare]}] \
  [format "%d of %d clock net drivers without parasitics%s (%d drivers in the design)" [llength $bare] \
    [llength $clock_drivers] [expr {[llength $bare] ? ", first [lrange $bare 0 2]" : ""}] $counted]

# Find the arrival at each sink
# report_arrival gives early:late of each pin transition per source edge. Where both transitions reach a pin, the later is kept.
set arrivals {}
set early_arrivals {}
set kinds {}
set unreached {}
foreach {edge mark} {rise {\^} fall v} {
  set edge_time [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set name [plain [get_full_name $pin]]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set pattern "\\($clock_name $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text match rise_early rise_late fall_early fall_late]} {
      lappend unreached $name
      continue
    }
    set late ""
    foreach {early_value late_value} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$late_value eq "---"} continue
      if {$late eq "" || $late_value > $late} {
        set late $late_value
        set early $early_value
      }
    }
    if {$late eq ""} {
      lappend unreached $name
      continue
    }
    dict set arrivals $name [expr {$late - $edge_time}]
    dict set early_arrivals $name [expr {$early - $edge_time}]
    set kind [expr {[dict exists $traced $name] ? [dict get $traced $name] : ""}]
    if {$kind eq ""} {
      set kind [expr {[get_property [get_property $pin instance] is_macro] ? "sram" : "flop"}]
    }
    dict set kinds $name $kind
  }
}

# Check that every sink has an arrival
set without {}
foreach name [dict keys $traced] {
  if {![dict exists $arrivals $name]} { lappend without $name }
}
set untraced {}
foreach name [dict keys $arrivals] {
  if {![dict exists $traced $name]} { lappend untraced $name }
}
result arrivals [expr {[dict size $arrivals] > 0 && ![llength $without] && ![llength $unreached]}] \
  [format "%d sinks timed, %d traced sinks without an arrival%s, %d timer registers without one" \
    [dict size $arrivals] [llength $without] [expr {[llength $without] ? " (first [lrange $without 0 2])" : ""}] \
    [llength $unreached]]
if {[llength $untraced]} {
  puts "  $clock_name reaches [llength $untraced] registers off the traced tree, first [lrange $untraced 0 2]"
}

# Check that every SRAM is a sink
set rams {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    lappend rams [plain [$inst getName]/clk]
  }
}
set lost {}
foreach name $rams {
  if {![dict exists $arrivals $name]} { lappend lost $name }
}
set ram_count_ok [expr {$expected_rams eq "" || [llength $rams] == $expected_rams}]
result sram_sinks [expr {[llength $rams] > 0 && $ram_count_ok && ![llength $lost]}] \
  [format "%d SRAMs%s, %d without a %s arrival%s" [llength $rams] \
    [expr {$expected_rams eq "" ? "" : " (expected $expected_rams)"}] [llength $lost] $clock_name \
    [expr {[llength $lost] ? ", first [lrange $lost 0 2]" : ""}]]

if {![dict size $arrivals]} {
  result skew 0 "no sink has an arrival"
  finish
}

# Sum up each group of sinks
proc summary {label names values} {
  if {![llength $names]} {
    puts [format "  %-7s %6d" $label 0]
    return
  }
  set times [lmap name $names { dict get $values $name }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "  %-7s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $names] $low $high $mean [expr {$high - $low}]]
}

set ranked [lsort -real -stride 2 -index 1 $arrivals]
set all_names [dict keys $arrivals]
set flops [dict keys [dict filter $kinds value flop]]
set srams [dict keys [dict filter $kinds value sram]]
puts "Late arrival of the active edge at each sink (ps)"
puts [format "  %-7s %6s %9s %9s %9s %9s" group sinks min max mean spread]
summary all $all_names $arrivals
summary flops $flops $arrivals
summary srams $srams $arrivals
puts "Early arrival (ps)"
summary all $all_names $early_arrivals

puts "Earliest sinks"
foreach {name time} [lrange $ranked 0 9] {
  puts [format "  %9.1f  %-4s %s" $time [dict get $kinds $name] $name]
}
puts "Latest sinks"
foreach {name time} [lrange $ranked end-9 end] {
  puts [format "  %9.1f  %-4s %s" $time [dict get $kinds $name] $name]
}

# Write every sink's arrival
set report $work_dir/core_skew_$corner_tag.rpt
set out [open $report w]
puts $out "Written by scripts/core_skew.tcl: $clock_name arrivals at $corner_tag from $db_file and $spef_file"
puts $out [format "%-9s %-9s %-4s %s" late early kind pin]
foreach {name time} $ranked {
  puts $out [format "%9.3f %9.3f %-4s %s" $time [dict get $early_arrivals $name] [dict get $kinds $name] $name]
}
close $out
puts "Wrote $report"

# Judge the spread of the late arrivals
set low [lindex $ranked 1]
set high [lindex $ranked end]
set skew [expr {$high - $low}]
result skew [expr {$skew <= $limit}] [format "%.1f ps over %d sinks (%.1f to %.1f), limit %s ps" \
  $skew [dict size $arrivals] $low $high $limit]

finish
