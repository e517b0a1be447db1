# Well taps

source [file dirname [info script]]/common.tcl

load_stage 3_macros

# Cut the rows around the macros and tap every row, short ones beside the macros too
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

save_stage 4_taps
