# Path stepper sign-off, common to both levels

# SRAMs
# The kit ships no simulation model for these sizes, so each has its own.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/path_stepper_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/path_stepper_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, each asserted asynchronously and brought into its own domain by a two-flop synchronizer"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_to_core", "u_reg_port.ack_to_reg", "u_core_reset.rst_n"]
reason = "the four-phase request and acknowledge, and the core's synchronized reset, are levels that each pass a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.bus_write", "u_reg_port.bus_addr", "u_reg_port.bus_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "the register side freezes the transfer before it raises the request, and the core samples it once, on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "the core holds the read data before it raises the acknowledge, and the register side samples it once, on the synchronized acknowledge"

# Power
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
