# Equivalence check against the RTL

set options [dict create netlist {} rtl {} lanes 4 out build/eqcheck stages {} threads 4 budget 1800 clock_gates {}]
foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![dict exists $options $key]} {
    puts stderr "usage: tclsh tools/eqcheck.tcl netlist=FILE rtl=FILE,... \[lanes=N out=DIR stages=DIR threads=N budget=SECONDS clock_gates=as_enables\]"
    exit 2
  }
  dict set options $key $value
}
set netlist [dict get $options netlist]
set rtl_files [lmap path [split [dict get $options rtl] ,] { file normalize $path }]
if {$netlist eq "" || ![file exists $netlist]} {
  puts stderr "no netlist to check: '$netlist'"
  exit 2
}

# Work in the real folder, inputs one level below
# The checker refuses paths through links and inputs beside its job file.
set work [exec realpath -m [dict get $options out]]
file delete -force $work
file mkdir $work/in
puts "Checking $netlist against the RTL in $work"

# List the libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    lappend libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach ram {fakeram7_64x256 fakeram7_128x64 fakeram7_64x28} {
  lappend libs $lib_dir/$ram.lib
}

# Write the reference without the scan outputs, which the RTL ties low
set command [list gatesyn ref --top path_stepper -D PATH_STEPPER_LANES=[dict get $options lanes] \
  --remove-port scan_out --findings $work/in/ref.findings -o $work/in/ref.v]
foreach lib $libs {
  lappend command --lib $lib
}
puts "Writing the reference"
exec {*}$command {*}$rtl_files >@ stdout 2>@ stderr
set channel [open $work/in/ref.findings]
set findings [read $channel]
close $channel
set dont_care [regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings]

# Copy the netlist without its scan outputs
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module path_stepper" $text]]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {[regsub {(\(|,)\s*output\s+(wire\s+)?\[31:0\]\s+scan_out\s*(,|\))} $header {\1\3} header]} {
  regsub {\(\s*,} $header "(" header
  regsub {,\s*\)} $header ")" header
  set body "\n  wire \[31:0\] scan_out;$body"
} elseif {[regsub {(\(|,)\s*scan_out\s*(,|\))} $header {\1\2} header] &&
          [regsub {\n\s*output\s+\[31:0\]\s+scan_out\s*;} $body "\n  wire \[31:0\] scan_out;" body]} {
  regsub {\(\s*,} $header "(" header
  regsub {,\s*\)} $header ")" header
} else {
  puts stderr "$netlist declares no output scan_out\[31:0\]"
  exit 2
}
set channel [open $work/in/net.v w]
puts -nonewline $channel "$header$body"
close $channel

# Take the synthesis stages as hints
set hints {}
set stages [dict get $options stages]
if {$stages ne "" && [file isdirectory $stages]} {
  file copy $stages $work/in/stages
  set hints {'in/stages'}
}

# Write the job
set quoted_libs [join [lmap lib $libs { format '%s' $lib }] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'path_stepper'"
puts $job "verilog_design2_top: 'path_stepper'"
puts $job "liberty_files: \[$quoted_libs\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$dont_care ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'fabric_clk', 'reg_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
# Against an RTL that holds its registers with multiplexers, a library clock gate may stand for the enable
if {[dict get $options clock_gates] ne ""} {
  puts $job "clock_gates: [dict get $options clock_gates]"
}
if {[llength $hints]} {
  puts $job "hints: \[[join $hints ", "]\]"
}
puts $job "threads: [dict get $options threads]"
puts $job "budget_wall_s: [dict get $options budget]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Run the check
# Only exit 0 is a proof; 2 means no answer within the budget.
puts "Running the equivalence check"
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result details]
if {$status} {
  set code [lindex [dict get $details -errorcode] 2]
  puts stderr "equivalence check failed with exit code $code"
  exit [expr {$code eq "" ? 1 : $code}]
}
puts "Equivalence check passed"
