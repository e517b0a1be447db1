# Four-lane path stepper limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 85,000 placed cells of four lanes
cells = 170000

# 3% per rail at 1.25 times power-virus power; static drop scales with current
[limits]
ir_drop_pct = 2.4

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# SRAM power estimates at every-cycle access, added to each instance
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x28 = 0.8

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Normals stream
[[timing.port]]
name = "normals_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Prices stream
[[timing.port]]
name = "prices_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
load_ff = 10

# Through bus
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Tester interface in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained throughput: cycles per path times LANES
[[goal]]
figure = "bench_lane_path_cycles"
max = 576

# Four lanes, read from the ID register by the bench (FIGURE lanes)
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# One path every 144 cycles, sustained (FIGURE path_cycles)
[[goal]]
figure = "bench_path_cycles"
max = 144

# Outline: 55% utilization at four lanes, width rounded up to the 50 um bump pitch and height set to three pitches for 54% at the floorplan (400 x 150 um)
[[goal]]
figure = "die_area_um2"
max = 60000
