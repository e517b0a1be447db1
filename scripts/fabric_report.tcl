# Fabric clock figures of a saved layout stage, at one corner
#
# For comparing pin and floorplan choices at placement and global route. It judges nothing, but stops with an
# error on a stage it can't read or time. Wires are estimated from placement, on every stage alike.
# Printed, one "FIGURE key value" a line: the fabric tree's buffers and sinks, the late clock arrival at the
# bus stage columns and over all fabric_clk sinks, the bus port and register-to-register slacks, and the late
# arrival spread over the core_clk sinks.
#
# Environment: FABRIC_DB (a stage's database), FABRIC_CORNER (SS or FF), FABRIC_SDC, FABRIC_DIR (work folder)

foreach name {NETLIST SDC_FILES LAYOUT_DIR} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
source [file dirname [info script]]/../flow/common.tcl

set db_file $::env(FABRIC_DB)
set corner_tag $::env(FABRIC_CORNER)
set sdc_files [list $::env(FABRIC_SDC)]
set layout_dir $::env(FABRIC_DIR)
file mkdir $layout_dir

proc plain {name} {
  string map {\\ ""} $name
}

proc figure {key value} {
  puts "FIGURE $key $value"
}

set corner ""
dict for {name tag} $corners {
  if {$tag eq $corner_tag} { set corner $name }
}
if {$corner eq ""} {
  error "FABRIC_CORNER $corner_tag is none of the flow's corners ([dict values $corners])"
}
define_corners $corner
foreach lib [corner_libs $corner_tag] {
  read_liberty -corner $corner $lib
}
foreach lib $ram_libs {
  read_liberty -corner $corner [ram_view $lib $corner]
}
read_db $db_file
set block [ord::get_db_block]
puts "Fabric figures of $db_file at $corner_tag"

# A stage after the clock tree has clock buffers on the fabric_clk net
set port [$block findBTerm fabric_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no port fabric_clk with a net in $db_file"
}
set tree 0
foreach iterm [[$port getNet] getITerms] {
  if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set tree 1 }
}
set ::clock_tree_built $tree
read_constraints
set_wire_rc -clock -layer M5
if {$tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set bpin [lindex [$port getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
figure fabric_clk_pin [format "%.3f,%.3f" [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
figure clock_tree [expr {$tree ? "built" : "ideal"}]

# Buffers and inverters on a clock's tree, from its port, through clock gates
proc tree_cells {clock_name} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock_name] getNet]]
  set seen {}
  set buffers 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set next ""
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next [$inst findITerm GCLK]
        if {$next eq "NULL"} { set next "" }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        incr buffers
        foreach candidate [$inst getITerms] {
          if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set next $candidate }
        }
      }
      if {$next ne "" && [$next getNet] ne "NULL"} { lappend pending [$next getNet] }
    }
  }
  return $buffers
}

# Late arrival of the rising edge at each register clock pin of a clock (ps), as a dict
proc late_arrivals {clock_name} {
  set clock [get_clocks $clock_name]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text match rise_early rise_late fall_early fall_late]} {
      error "no arrival of $clock_name read at [get_full_name $pin]: $text"
    }
    set late ""
    foreach value [list $rise_late $fall_late] {
      if {$value ne "---" && ($late eq "" || $value > $late)} { set late $value }
    }
    if {$late eq ""} { error "no arrival of $clock_name at [get_full_name $pin]" }
    dict set arrivals [plain [get_full_name $pin]] $late
  }
  return $arrivals
}

proc spread {label values} {
  if {![llength $values]} { error "no sinks in $label" }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  figure $label [format "sinks=%d min=%.1f mean=%.1f max=%.1f spread=%.1f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

if {$tree} {
  figure fabric_tree_buffers [tree_cells fabric_clk]
  set arrivals [late_arrivals fabric_clk]
  spread fabric_all [dict values $arrivals]
  dict for {stage pattern} $bus_stage_patterns {
    set values {}
    dict for {pin value} $arrivals {
      if {[regexp -- $pattern $pin]} { lappend values $value }
    }
    spread fabric_stage$stage $values
  }
  figure core_tree_buffers [tree_cells core_clk]
  spread core_all [dict values [late_arrivals core_clk]]
}

# Worst slack of a group of paths (ps)
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return none }
  format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set bus_in [get_ports {bus_in_data* bus_in_ctrl*}]
set bus_out [get_ports {bus_out_data* bus_out_ctrl*}]
set fabric_registers [all_registers -clock fabric_clk]
foreach {name args} [list \
    bus_in [list -from $bus_in] \
    bus_out [list -to $bus_out] \
    register [list -from $fabric_registers -to $fabric_registers]] {
  figure ${name}_setup [worst_slack max {*}$args]
  figure ${name}_hold [worst_slack min {*}$args]
}
puts "Fabric figures done"
