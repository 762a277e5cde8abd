include = "signoff/spmv_top.limits.toml"
design = "designs/spmv_top.json"

[files]
synth = "build/spmv_top/1_synth.v"
def = "build/spmv_top/5_place.def"

[[mode]]
name = "func"
sdc = ["constraints/spmv_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_top/shift.sdc"]

# ports that the specification gives no budget in a mode
[[timing.port]]
name = "s_val_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_desc_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_res_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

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
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[macro]]
name = "spmv_lane"
lef = "build/spmv_lane/views/spmv_lane.lef"
gds = "build/spmv_lane/views/spmv_lane.gds"
lib = { slow = "build/spmv_lane/views/spmv_lane_slow.lib", typical = "build/spmv_lane/views/spmv_lane_typical.lib", fast = "build/spmv_lane/views/spmv_lane_fast.lib" }

[[macro]]
name = "spmv_reduce"
lef = "build/spmv_reduce/views/spmv_reduce.lef"
gds = "build/spmv_reduce/views/spmv_reduce.gds"
lib = { slow = "build/spmv_reduce/views/spmv_reduce_slow.lib", typical = "build/spmv_reduce/views/spmv_reduce_typical.lib", fast = "build/spmv_reduce/views/spmv_reduce_fast.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset is asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer stays out of the scan chains, so shifting leaves the reset path as in func"

# an idle issue cycle after every row end must be caught. the bench's
# cycle count of banded rows fails on it, and the throughput goal drops
# to 88.966 (goals cannot be named here, since a goal is not a check)
[[fault]]
patch = "tests/faults/row_end_bubble.patch"
fails = "bench"
