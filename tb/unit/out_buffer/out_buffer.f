rtl/ps_out_buffer.sv
rtl/ps_clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
tb/unit/out_buffer/tb_out_buffer.sv
