include = "signoff/ltm_grid.limits.toml"
design = "designs/ltm_grid.json"

[files]
synth = "build/ltm_grid/synth.v"
odb = "build/ltm_grid/final.odb"
gds = "build/ltm_grid/final.gds"

# POWER
# Each fakeram_256x64 counts with its Liberty power under the workload, 3.0 mW with its clock running, which
# is above the specification's 2.5 mW, so no power.macro_mw is added here.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ltm_grid.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_grid.shift.sdc"]

# PORT BUDGETS
# Every budget counts from the partition's mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.663]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement, and scan_out is tied low in the RTL"
