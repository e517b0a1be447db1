# Placement

source [file dirname [info script]]/common.tcl

load_stage 8_scan_stitch

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer on every signal port
# A port that meets logic directly, or whose net also feeds a register's hold mux, fails sign-off's port buffer check.
buffer_ports -inputs -outputs

# Repair slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage_timing 9_place
set scan_enable [[ord::get_db_block] findNet scan_en]
puts "scan_en drives [llength [$scan_enable getITerms]] pins"

save_stage 9_place
