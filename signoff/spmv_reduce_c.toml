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
load_ff = 7.9

[[coverage.exclude]]
module = "reduce_drain"
text = ["default: begin"]
reason = "the drain state is only ever loaded with one of its five named codes, so no input reaches the three spare codes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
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

# the c layout is the b database with spare cells wired in metal, proved against the netlist of
# the patched RTL
[files]
synth = "$b_root/spmv_reduce_c/synth/1_synth.v"
def = "$b_root/spmv_reduce_c/6_final.def"
gds = "$b_root/spmv_reduce_c/6_final.gds"

[frozen]
start = "$b_root/spmv_reduce_b/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# sign-off holds the layers listed here. the change alters M1 to M6 and V1 to V5, where the partition
# routes, and leaves every mask above M6 as it is.
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: every cell of the b layout stays where it is, and the patch's gates are spare cells of the base layers that the new wires connect"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# the vector SRAMs of the rest of the design, for the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
