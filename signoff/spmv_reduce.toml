include = "signoff/spmv_reduce.limits.toml"
design = "designs/spmv_reduce.json"

[files]
synth = "build/spmv_reduce/1_synth.v"
def = "build/spmv_reduce/6_final.def"
gds = "build/spmv_reduce/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_reduce/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_reduce/shift.sdc"]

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
name = "m_res_*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.625]
output_ns = [-0.030, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 7.9

[[coverage.exclude]]
module = "reduce_drain"
text = ["default: begin"]
reason = "the drain state is only ever loaded with one of its five named codes, so no input reaches the three spare codes"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# the vector SRAMs of the rest of the design, for the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
