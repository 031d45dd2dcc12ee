include = "signoff/ltm_top.limits.toml"
design = "designs/ltm_top.json"
patience = 3

[files]
synth = "build/ltm_top/synth.v"
odb = "build/ltm_top/final.odb"
gds = "build/ltm_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ltm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_top.shift.sdc"]

# PORT BUDGETS
# The scan ports are static test pins in functional mode and get 250 ps outside; the shift mode holds them
# to half its period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# HARDENED PARTITIONS
[[macro]]
name = "ltm_lane"
lef = "build/ltm_lane/views/ltm_lane.lef"
gds = "build/ltm_lane/final.gds"
lib = { slow = "build/ltm_lane/views/ltm_lane_SS.lib", typical = "build/ltm_lane/views/ltm_lane_TT.lib", fast = "build/ltm_lane/views/ltm_lane_FF.lib" }

[[macro]]
name = "ltm_grid"
lef = "build/ltm_grid/views/ltm_grid.lef"
gds = "build/ltm_grid/final.gds"
lib = { slow = "build/ltm_grid/views/ltm_grid_SS.lib", typical = "build/ltm_grid/views/ltm_grid_TT.lib", fast = "build/ltm_grid/views/ltm_grid_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement, and scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the flops' synchronous resets directly while they are held"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_request", "u_apb.status_ack", "u_config.commit_ack", "u_status.status_request"]
reason = "request and acknowledge of the commit and status handshakes, each into a two-flop ltm_sync of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2", "u_clk_reset.stage2"]
reason = "each domain's synchronized reset, taken into the other domain by a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_apb.g_geometry[*].g_byte[*].g_used.u_reg.q", "local_curve_held", "global_curve_held", "u_status.u_snapshot.q"]
reason = "held stable by the sending domain while its request is up; the receiving side copies them only after its synchronizer has seen the request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no readable register holds these bits, so a read returns 0 there, as the register map gives"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no writable field lies in bits 24 to 31"
