include = "signoff/spmv_lane.limits.toml"
design = "designs/spmv_lane.json"

[files]
synth = "build/spmv_lane/1_synth.v"
def = "build/spmv_lane/6_final.def"
gds = "build/spmv_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_lane/shift.sdc"]

# partition budgets, as the SDC derives them
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.625]
output_ns = [-0.030, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 7.9

# the lane's own ports against the partition contract, one run a lane position
[[extra_bench]]
top = "spmv_lane_tb"
files = ["model/spmv_model_pkg.sv", "tb/spmv_stimulus_pkg.sv", "tb/spmv_lane_tb.sv"]
plusargs = ["+lane=0 +seed=1", "+lane=1 +seed=2", "+lane=2 +seed=3", "+lane=3 +seed=4"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

# the result SRAMs of the rest of the design, for the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
