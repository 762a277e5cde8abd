# the b stepping's bars first, so that they bind, then the level's locked limits
include = ["signoff/b_stepping.limits.toml", "signoff/spmv_reduce.limits.toml"]
design = "designs/spmv_reduce_c.json"

# the a stepping's database and the b stepping's, each under its own root
[vars]
a_root = "build"
b_root = "build"

[[mode]]
name = "func"
sdc = ["eco/constraints/spmv_reduce/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/spmv_reduce/b_stepping_shift.sdc"]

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
load_ff = 3.0

[[coverage.exclude]]
module = "reduce_drain"
text = ["default: begin"]
reason = "the drain state is only ever loaded with one of its five named codes, so no input reaches the three spare codes"

# the frozen netlist already holds the stitched chains, so they are proved too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the count of row sums must wrap, keep its value past the status beat or survive a reset only
# in a failing bench. each fault spoils the patched copy that the bench reads.
[[fault]]
name = "c_row_sums_wrap"
build = "make c-sources && patch -p1 -d build/c_stepping < tests/faults/c_row_sums_wrap.patch"
fails = "bench"

[[fault]]
name = "c_row_sums_kept"
build = "make c-sources && patch -p1 -d build/c_stepping < tests/faults/c_row_sums_kept.patch"
fails = "bench"

[[fault]]
name = "c_row_sums_unreset"
build = "make c-sources && patch -p1 -d build/c_stepping < tests/faults/c_row_sums_unreset.patch"
fails = "bench"

# layout tables as in b until the c layout exists
# the b netlist is proved against the frozen a netlist
[files]
synth = "$a_root/spmv_reduce/6_final.v"
def = "$b_root/spmv_reduce_b/6_final.def"
gds = "$b_root/spmv_reduce_b/6_final.gds"

[frozen]
start = "$a_root/spmv_reduce/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO may add, resize and swap cells and move the other standard cells a little, so placement and netlist are not kept. that flops and SRAMs have not moved is checked by eco/count_changes.py"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# the vector SRAMs of the rest of the design, for the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
