# the b stepping's bars first, so that they bind, then the level's locked limits
include = ["signoff/b_stepping.limits.toml", "signoff/spmv_lane.limits.toml"]
design = "designs/spmv_lane.json"

# the a stepping's database and the b stepping's, each under its own root
[vars]
a_root = "build"
b_root = "build"

# the b netlist is proved against the frozen a netlist
[files]
synth = "$a_root/spmv_lane/6_final.v"
def = "$b_root/spmv_lane_b/6_final.def"
gds = "$b_root/spmv_lane_b/6_final.gds"

[frozen]
start = "$a_root/spmv_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO may add, resize and swap cells and move the other standard cells a little, so placement and netlist are not kept. that flops and SRAMs have not moved is checked by eco/count_changes.py"

[[mode]]
name = "func"
sdc = ["eco/constraints/spmv_lane/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/spmv_lane/b_stepping_shift.sdc"]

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

# the frozen netlist already holds the stitched chains, so they are proved too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the b stepping's own bars must bind: constraints that keep the a stepping's
# hold uncertainty or transition limit must fail
[[fault]]
patch = "tests/faults/b_stepping_hold_5ps.patch"
fails = "sdc"

[[fault]]
patch = "tests/faults/b_stepping_slew_150ps.patch"
fails = "sdc"
