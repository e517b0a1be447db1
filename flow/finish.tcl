# Fill and final views

source [file dirname [info script]]/common.tcl

load_stage 12_route

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

write_verilog $layout_dir/13_finish.v
save_stage 13_finish
