rtl/ps_output.sv
rtl/ps_clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
tb/unit/output/tb_output.sv
