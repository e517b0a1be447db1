# Layout helpers

source [file dirname [info script]]/settings.tcl

set netlist $::env(NETLIST)
set sdc_files $::env(SDC_FILES)
set layout_dir $::env(LAYOUT_DIR)

proc read_timing_views {} {
  global corners ram_libs
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
    foreach lib $ram_libs {
      read_liberty -corner $corner [ram_view $lib $corner]
    }
  }
}

# Copy an SRAM view under a library name of its own for one corner
# The SRAMs have a typical view only, and a library read a second time under the same name is dropped, which would leave the second corner without SRAM timing.
proc ram_view {lib corner} {
  global layout_dir
  set dir $layout_dir/views
  file mkdir $dir
  set name [file rootname [file tail $lib]]
  set copy $dir/${name}_$corner.lib
  set in [open $lib]
  set text [read $in]
  close $in
  if {![regsub "library\\s*\\(\\s*\"?$name\"?\\s*\\)" $text "library (${name}_$corner)" text]} {
    error "$lib has no library $name"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

proc read_constraints {} {
  global sdc_files platform
  foreach file $sdc_files {
    puts "Reading constraints $file"
    read_sdc $file
  }
  source $platform/setRC.tcl
}

# Count the port budgets as sign-off does at each corner
# Sign-off loads one corner a session and counts the budgets from the register nearest that corner's mean arrival.
# With both corners loaded the helper takes one register for both, which can sit several ps from the fast corner's
# choice and hide hold misses on input ports. The budgets here count from the slow corner's register, and the hold
# side is moved by the fast corner's arrival difference between the fast corner's register and that one. A stage
# that repairs before detailed routing also sets port_hold_allowance and port_setup_allowance, which tighten the hold
# and setup budgets by what routing and sign-off's own reference and extraction later take from the port paths.
proc flow_port_budget {clock} {
  set found [::clock_arrival::sinks $clock]
  set name [get_name [lindex [get_clocks $clock] 0]]
  set allowance [expr {[info exists ::port_hold_allowance] ? $::port_hold_allowance : 0.0}]
  set setup_allowance [expr {[info exists ::port_setup_allowance] ? $::port_setup_allowance : 0.0}]
  if {![dict size $found]} {
    return [dict create reference [list -clock $name] input_max $setup_allowance input_min [expr {-$allowance}] \
      output_max $setup_allowance output_min [expr {-$allowance}]]
  }
  set sides {max slow min fast}
  if {[dict size $found] == 1} {
    set sides [list max [lindex $found 0] min [lindex $found 0]]
  }
  set chosen {}
  foreach {side corner} $sides {
    if {![dict exists $found $corner]} {
      error "no $corner corner among the clock arrivals of $name ([dict keys $found])"
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
    dict set chosen $side [list $pin $label $corner]
  }
  lassign [dict get $chosen max] reference reference_label
  lassign [dict get $chosen min] hold_pin hold_label hold_corner
  set hold_times [dict get $found $hold_corner]
  set shift [expr {[dict get $hold_times $hold_pin] - [dict get $hold_times $reference]}]
  puts [format "Port budgets of %s from %s, hold moved by %+.1f ps to %s, allowance %.1f ps hold, %.1f ps setup" \
    $name $reference_label $shift $hold_label $allowance $setup_allowance]
  dict create reference [list -clock $name -reference_pin $reference] input_max $setup_allowance \
    input_min [expr {$shift - $allowance}] output_max $setup_allowance output_min [expr {-$shift - $allowance}]
}

proc load_stage {name} {
  global layout_dir
  puts "Loading $layout_dir/$name.odb"
  read_timing_views
  read_db $layout_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global layout_dir
  puts "Writing $layout_dir/$name.odb and .def"
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu_to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-9)) * $grid}
}

# Find the SRAMs by master and instance name: a dict of role, then lane (or "-" when shared), to the instance.
proc find_rams {} {
  global ram_patterns
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    dict for {role pattern} $ram_patterns {
      lassign $pattern role_master role_name
      if {$master ne $role_master} continue
      if {![regexp -- $role_name $name match lane]} continue
      if {![info exists lane] || $lane eq ""} { set lane - }
      if {[dict exists $found $role $lane]} {
        error "SRAM $name matches role $role, lane $lane, which [[dict get $found $role $lane] getName] already has"
      }
      dict set found $role $lane $inst
      unset -nocomplain lane
      break
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![ram_role_known $found $inst]} {
      error "macro [$inst getName] ([[$inst getMaster] getName]) matches no SRAM role"
    }
  }
  return $found
}

proc ram_role_known {found inst} {
  dict for {role lanes} $found {
    dict for {lane known} $lanes {
      if {$known eq $inst} { return 1 }
    }
  }
  return 0
}

# Floorplan figures kept in the block, so that later stages and checks share them
proc set_plan_value {name value} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block plan_$name]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block plan_$name $value
  } else {
    $property setValue $value
  }
}

proc plan_value {name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] plan_$name]
  if {$property eq "NULL"} { error "the floorplan stage left no value $name" }
  return [$property getValue]
}

# Timing summary: worst and total negative setup slack for each clock, and the worst paths
proc report_stage_timing {name} {
  global layout_dir
  set file $layout_dir/${name}_timing.rpt
  set summary {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    with_output_to_variable ends {
      report_checks -path_delay max -path_group $clock -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -format end -slack_max 0
    }
    set tns 0.0
    set failing 0
    foreach line [split $ends \n] {
      if {[regexp {\s(-?[0-9.]+) \(VIOLATED\)$} $line match slack]} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    with_output_to_variable worst {
      report_checks -path_delay max -path_group $clock -corner slow -format end -group_path_count 1
    }
    set wns ""
    foreach line [split $worst \n] {
      if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line match slack]} {
        set wns $slack
      }
    }
    if {$wns eq ""} {
      error "no path of clock $clock was reported"
    }
    lappend summary [format "%-11s WNS %9.1f  TNS %11.1f  failing endpoints %d" $clock $wns $tns $failing]
  }
  set out [open $file w]
  puts $out "Setup at the slow corner, $name\n"
  puts $out [join $summary \n]
  puts $out ""
  close $out
  puts [join $summary \n]
  tee -file $file -append -quiet {
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
  }
  tee -file $file -append -quiet {
    report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
  }
  tee -file $file -append -quiet { report_design_area }
  report_gate_enables $file
  puts "Wrote $file"
}

# Enable slack of the clock gates at the slow corner
# A gate's clock pin takes the edge ahead of the registers behind it, so its enable has less time than their data.
# The merge's output gate takes prices_ready from its pin and is listed apart.
proc report_gate_enables {file} {
  set enables [get_pins -quiet *u_icg/ENA]
  if {![llength $enables]} {
    error "no clock gate enable found"
  }
  with_output_to_variable ends {
    report_checks -path_delay max -corner slow -to $enables -format end -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint
  }
  set slacks {}
  foreach line [split $ends \n] {
    if {[regexp {^(\S+/ENA)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line match pin slack]} {
      lappend slacks [list $slack $pin]
    }
  }
  if {[llength $slacks] != [llength $enables]} {
    error "[llength $slacks] of [llength $enables] clock gate enables timed"
  }
  set slacks [lsort -real -index 0 $slacks]
  set merge [lsearch -inline -index 1 $slacks u_output.u_out_gate.u_icg/ENA]
  set out [open $file a]
  puts $out "\nClock gate enables at the slow corner: [llength $slacks] gates, worst [lindex $slacks 0 0] ps at [lindex $slacks 0 1]"
  if {$merge ne ""} {
    puts $out "Merge output gate: [lindex $merge 0] ps"
  }
  foreach entry [lrange $slacks 0 9] {
    puts $out [format "  %9.1f  %s" {*}$entry]
  }
  close $out
  puts "Clock gate enables at the slow corner: worst [lindex $slacks 0 0] ps at [lindex $slacks 0 1][expr {$merge ne "" ? ", merge output gate [lindex $merge 0] ps" : ""}]"
}
