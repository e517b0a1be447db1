# Scan flop swap

source [file dirname [info script]]/common.tcl

load_stage 5_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}

# Swap every flop for its scan twin
# The twin has two pins more, so each flop is rebuilt under its own name with its connections.
# SDFHx* has only QN, as DFFHQNx* does, so the data polarity is kept. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] match drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Report any flop left without scan
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    puts "Not a scan flop: [$inst getName] ($name)"
    incr plain
  }
}
if {$plain} {
  error "$plain registers have no scan flop"
}
puts "Swapped $swapped flops for scan flops"
global_connect

save_stage 6_scan_swap
