rtl/ps_back_pkg.sv
rtl/ps_back_seq.sv
rtl/ps_lane_back.sv
rtl/ps_correlation.sv
rtl/ps_mac.sv
rtl/ps_logexp.sv
rtl/ps_exp2.sv
rtl/ps_exp2_rom.sv
rtl/ps_out_buffer.sv
rtl/ps_clock_gate.sv
rtl/ps_sram_128x64.sv
rtl/ps_sram_64x256.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram7_128x64.sv
sim/fakeram7_64x256.sv
tb/unit/back/tb_back.sv
