rtl/ps_front_pkg.sv
rtl/ps_clock_gate.sv
rtl/ps_sram_64x256.sv
rtl/ps_sram_128x64.sv
rtl/ps_sram_64x28.sv
rtl/ps_bridge_mult.sv
rtl/ps_bridge.sv
rtl/ps_staging.sv
rtl/ps_path_bank.sv
rtl/ps_tables.sv
rtl/ps_front_seq.sv
rtl/ps_lane_front.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram7_128x64.sv
sim/fakeram7_64x256.sv
sim/fakeram7_64x28.sv
tb/unit/front/tb_front.sv
