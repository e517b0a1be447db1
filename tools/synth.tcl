# Path stepper synthesis

# Read the words of the command line
set options [dict create lanes 4 threads 4 vts RVT,LVT,SLVT out build/synth sdc constraints/path_stepper_func.sdc gate_lead 70 rtl {}]
foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![dict exists $options $key]} {
    error "unknown word $word"
  }
  dict set options $key $value
}
set lanes [dict get $options lanes]
set out [dict get $options out]
set rtl_files [split [dict get $options rtl] ,]
if {![llength $rtl_files]} {
  error "no RTL files given"
}
file mkdir $out
set_thread_count [dict get $options threads]
puts "Synthesizing path_stepper with LANES=$lanes into $out"

# Read the slow corner
# The first library sets the units (ps, fF), so the SRAM views, which are in ns, come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt [split [dict get $options vts] ,] {
  foreach group {INVBUF AO OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set rams {fakeram7_64x256 fakeram7_128x64 fakeram7_64x28}
foreach ram $rams {
  read_liberty $lib_dir/$ram.lib
}

# Read the layers for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [split [dict get $options vts] ,] {
  set tag [string map {VT {}} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}

# Keep cells out that layout or scan can't take
# Flops with Q only, falling-edge flops and the flop with asynchronous set and reset have no scan twin, so every register maps to a DFFHQNx* that the scan step swaps for its SDFHx* twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* DHLx*_* DLLx*_* SDF*_*}

# Read the RTL
read_rtl -top path_stepper -define PATH_STEPPER_LANES=$lanes {*}$rtl_files

# Keep every register under its RTL name and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the mean clock arrival at the registers, not from the clock pin.
# A zero latency makes synthesis take the tree as balanced, so a port path is not charged the depth of the tree.
set_clock_latency 0 [all_clocks]

# Clock the gates ahead of their registers
# The tree balances the registers, so a gate's own clock pin takes the edge a gate delay and a small subtree earlier
# (about 70 ps at SS), and its enable must arrive that much sooner than a register's data.
set gate_clocks [get_pins -hierarchical *u_icg/CLK]
puts "Clock gates led by [dict get $options gate_lead] ps: [llength $gate_clocks]"
set_clock_latency -[dict get $options gate_lead] $gate_clocks

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/path_stepper.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt

# Count cells by kind and threshold voltage
set counts [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[string match DFF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}
set summary [open $out/summary.rpt w]
dict for {name value} $counts {
  puts $summary [format "%-12s %8d" $name $value]
}
puts $summary [format "%-12s %8.1f%%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total] - [dict get $counts macros])}]]
close $summary
puts "Cell summary in $out/summary.rpt"
