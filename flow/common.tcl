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
  puts "Wrote $file"
}
