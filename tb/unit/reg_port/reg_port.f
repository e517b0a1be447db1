rtl/ps_sync.sv
rtl/ps_reset_sync.sv
rtl/ps_clock_gate.sv
rtl/ps_reg_port.sv
rtl/ps_regs.sv
sim/ICGx1_ASAP7_75t_R.sv
tb/unit/reg_port/tb_reg_port.sv
