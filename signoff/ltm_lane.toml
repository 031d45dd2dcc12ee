include = "signoff/ltm_lane.limits.toml"
design = "designs/ltm_lane.json"

[files]
synth = "build/ltm_lane/synth.v"
odb = "build/ltm_lane/final.odb"
gds = "build/ltm_lane/final.gds"

# POWER
# Each line buffer counts with its Liberty power under the workload, 3.0 mW with its clock running, and the
# power below brings it to the specification's 4.0 mW. The accumulator's Liberty power is above its 2.0 mW.
[power]
macro_mw.fakeram_256x128 = 1.0       # line buffers

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ltm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_lane.shift.sdc"]

# PORT BUDGETS
# Every budget counts from the partition's mean clock arrival. The general entry gives the smallest
# outside share, and the named ones after it can only widen the outside share.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.542]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.436]

[[timing.port]]
name = "pix_out_ready"
modes = ["func"]
input_ns = [0.0, 0.496]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "refill_req_*"
modes = ["func"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = "acc_*"
modes = ["func"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement, and scan_out is tied low in the RTL"
