# the b stepping's bars first, so that they bind, then the level's locked limits
include = ["signoff/b_stepping.limits.toml", "signoff/spmv_top.limits.toml"]
design = "designs/spmv_top.json"

# the a stepping's database, the b stepping's with the partitions' b views, and the partitions'
# b sign-off runs
[vars]
a_root = "build"
b_root = "build"
signoff_root = "build/signoff"

# the b netlist is proved against the frozen a netlist
[files]
synth = "$a_root/spmv_top/6_final.v"
def = "$b_root/spmv_top_b/6_final.def"
gds = "$b_root/spmv_top_b/6_final.gds"

[frozen]
start = "$a_root/spmv_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO may add, resize and swap cells and move the other standard cells a little, so placement and netlist are not kept. that flops and partitions have not moved is checked by eco/count_changes.py"

[[mode]]
name = "func"
sdc = ["eco/constraints/spmv_top/b_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/spmv_top/b_stepping_shift.sdc"]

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
lef = "$b_root/spmv_lane_b/views/spmv_lane.lef"
gds = "$b_root/spmv_lane_b/views/spmv_lane.gds"
lib = { slow = "$b_root/spmv_lane_b/views/spmv_lane_slow.lib", typical = "$b_root/spmv_lane_b/views/spmv_lane_typical.lib", fast = "$b_root/spmv_lane_b/views/spmv_lane_fast.lib" }
report = "$signoff_root/spmv_lane_b/report.json"

[[macro]]
name = "spmv_reduce"
lef = "$b_root/spmv_reduce_b/views/spmv_reduce.lef"
gds = "$b_root/spmv_reduce_b/views/spmv_reduce.gds"
lib = { slow = "$b_root/spmv_reduce_b/views/spmv_reduce_slow.lib", typical = "$b_root/spmv_reduce_b/views/spmv_reduce_typical.lib", fast = "$b_root/spmv_reduce_b/views/spmv_reduce_fast.lib" }
report = "$signoff_root/spmv_reduce_b/report.json"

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

# the frozen netlist already holds the stitched chains, so they are proved too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset passes the two-stage synchronizer at both edges, and only its output resets the engine"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer stays out of the scan chains, so shifting leaves the reset path as in func"

[[coverage.exclude]]
module = "reduce_drain"
text = ["default: begin"]
reason = "the drain state is only ever loaded with one of its five named codes, so no input reaches the three spare codes"

# an idle issue cycle after every row end must be caught. the bench's
# cycle count of banded rows fails on it, and the throughput goal drops
# to 88.966 (goals cannot be named here, since a goal is not a check)
[[fault]]
patch = "tests/faults/row_end_bubble.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_gating_async.patch"
fails = "bench"

# written by scripts/bump_pattern.py --shift 0 0 for the 271.728 x 187.92 um die: the chip's bump grid,
# 43.2 um a rail in x and 51 um in y, stands 0 um east and 0 um north of the engine's own. 16 um pads are
# cut at the die's edge, and each pad's current enters the M9 straps of its rail under it, at points 4 um apart.
[power]
sources.VDD = [
  ["M9", 7.28, 9.5], ["M9", 7.28, 13.5], ["M9", 7.28, 17.5], ["M9", 7.28, 21.5], ["M9", 7.28, 25.5],
  ["M9", 7.28, 60.5], ["M9", 7.28, 64.5], ["M9", 7.28, 68.5], ["M9", 7.28, 72.5], ["M9", 7.28, 76.5],
  ["M9", 7.28, 111.5], ["M9", 7.28, 115.5], ["M9", 7.28, 119.5], ["M9", 7.28, 123.5], ["M9", 7.28, 127.5],
  ["M9", 7.28, 162.5], ["M9", 7.28, 166.5], ["M9", 7.28, 170.5], ["M9", 7.28, 174.5], ["M9", 7.28, 178.5],
  ["M9", 50.48, 9.5], ["M9", 50.48, 13.5], ["M9", 50.48, 17.5], ["M9", 50.48, 21.5], ["M9", 50.48, 25.5],
  ["M9", 50.48, 60.5], ["M9", 50.48, 64.5], ["M9", 50.48, 68.5], ["M9", 50.48, 72.5], ["M9", 50.48, 76.5],
  ["M9", 50.48, 111.5], ["M9", 50.48, 115.5], ["M9", 50.48, 119.5], ["M9", 50.48, 123.5], ["M9", 50.48, 127.5],
  ["M9", 50.48, 162.5], ["M9", 50.48, 166.5], ["M9", 50.48, 170.5], ["M9", 50.48, 174.5], ["M9", 50.48, 178.5],
  ["M9", 93.68, 9.5], ["M9", 93.68, 13.5], ["M9", 93.68, 17.5], ["M9", 93.68, 21.5], ["M9", 93.68, 25.5],
  ["M9", 93.68, 60.5], ["M9", 93.68, 64.5], ["M9", 93.68, 68.5], ["M9", 93.68, 72.5], ["M9", 93.68, 76.5],
  ["M9", 93.68, 111.5], ["M9", 93.68, 115.5], ["M9", 93.68, 119.5], ["M9", 93.68, 123.5], ["M9", 93.68, 127.5],
  ["M9", 93.68, 162.5], ["M9", 93.68, 166.5], ["M9", 93.68, 170.5], ["M9", 93.68, 174.5], ["M9", 93.68, 178.5],
  ["M9", 136.88, 9.5], ["M9", 136.88, 13.5], ["M9", 136.88, 17.5], ["M9", 136.88, 21.5], ["M9", 136.88, 25.5],
  ["M9", 136.88, 60.5], ["M9", 136.88, 64.5], ["M9", 136.88, 68.5], ["M9", 136.88, 72.5], ["M9", 136.88, 76.5],
  ["M9", 136.88, 111.5], ["M9", 136.88, 115.5], ["M9", 136.88, 119.5], ["M9", 136.88, 123.5], ["M9", 136.88, 127.5],
  ["M9", 136.88, 162.5], ["M9", 136.88, 166.5], ["M9", 136.88, 170.5], ["M9", 136.88, 174.5], ["M9", 136.88, 178.5],
  ["M9", 180.08, 9.5], ["M9", 180.08, 13.5], ["M9", 180.08, 17.5], ["M9", 180.08, 21.5], ["M9", 180.08, 25.5],
  ["M9", 180.08, 60.5], ["M9", 180.08, 64.5], ["M9", 180.08, 68.5], ["M9", 180.08, 72.5], ["M9", 180.08, 76.5],
  ["M9", 180.08, 111.5], ["M9", 180.08, 115.5], ["M9", 180.08, 119.5], ["M9", 180.08, 123.5], ["M9", 180.08, 127.5],
  ["M9", 180.08, 162.5], ["M9", 180.08, 166.5], ["M9", 180.08, 170.5], ["M9", 180.08, 174.5], ["M9", 180.08, 178.5],
  ["M9", 223.28, 9.5], ["M9", 223.28, 13.5], ["M9", 223.28, 17.5], ["M9", 223.28, 21.5], ["M9", 223.28, 25.5],
  ["M9", 223.28, 60.5], ["M9", 223.28, 64.5], ["M9", 223.28, 68.5], ["M9", 223.28, 72.5], ["M9", 223.28, 76.5],
  ["M9", 223.28, 111.5], ["M9", 223.28, 115.5], ["M9", 223.28, 119.5], ["M9", 223.28, 123.5], ["M9", 223.28, 127.5],
  ["M9", 223.28, 162.5], ["M9", 223.28, 166.5], ["M9", 223.28, 170.5], ["M9", 223.28, 174.5], ["M9", 223.28, 178.5],
  ["M9", 266.48, 9.5], ["M9", 266.48, 13.5], ["M9", 266.48, 17.5], ["M9", 266.48, 21.5], ["M9", 266.48, 25.5],
  ["M9", 266.48, 60.5], ["M9", 266.48, 64.5], ["M9", 266.48, 68.5], ["M9", 266.48, 72.5], ["M9", 266.48, 76.5],
  ["M9", 266.48, 111.5], ["M9", 266.48, 115.5], ["M9", 266.48, 119.5], ["M9", 266.48, 123.5], ["M9", 266.48, 127.5],
  ["M9", 266.48, 162.5], ["M9", 266.48, 166.5], ["M9", 266.48, 170.5], ["M9", 266.48, 174.5], ["M9", 266.48, 178.5],
]
sources.VSS = [
  ["M9", 25.68, 9.5], ["M9", 25.68, 13.5], ["M9", 25.68, 17.5], ["M9", 25.68, 21.5], ["M9", 25.68, 25.5],
  ["M9", 25.68, 60.5], ["M9", 25.68, 64.5], ["M9", 25.68, 68.5], ["M9", 25.68, 72.5], ["M9", 25.68, 76.5],
  ["M9", 25.68, 111.5], ["M9", 25.68, 115.5], ["M9", 25.68, 119.5], ["M9", 25.68, 123.5], ["M9", 25.68, 127.5],
  ["M9", 25.68, 162.5], ["M9", 25.68, 166.5], ["M9", 25.68, 170.5], ["M9", 25.68, 174.5], ["M9", 25.68, 178.5],
  ["M9", 68.88, 9.5], ["M9", 68.88, 13.5], ["M9", 68.88, 17.5], ["M9", 68.88, 21.5], ["M9", 68.88, 25.5],
  ["M9", 68.88, 60.5], ["M9", 68.88, 64.5], ["M9", 68.88, 68.5], ["M9", 68.88, 72.5], ["M9", 68.88, 76.5],
  ["M9", 68.88, 111.5], ["M9", 68.88, 115.5], ["M9", 68.88, 119.5], ["M9", 68.88, 123.5], ["M9", 68.88, 127.5],
  ["M9", 68.88, 162.5], ["M9", 68.88, 166.5], ["M9", 68.88, 170.5], ["M9", 68.88, 174.5], ["M9", 68.88, 178.5],
  ["M9", 112.08, 9.5], ["M9", 112.08, 13.5], ["M9", 112.08, 17.5], ["M9", 112.08, 21.5], ["M9", 112.08, 25.5],
  ["M9", 112.08, 60.5], ["M9", 112.08, 64.5], ["M9", 112.08, 68.5], ["M9", 112.08, 72.5], ["M9", 112.08, 76.5],
  ["M9", 112.08, 111.5], ["M9", 112.08, 115.5], ["M9", 112.08, 119.5], ["M9", 112.08, 123.5], ["M9", 112.08, 127.5],
  ["M9", 112.08, 162.5], ["M9", 112.08, 166.5], ["M9", 112.08, 170.5], ["M9", 112.08, 174.5], ["M9", 112.08, 178.5],
  ["M9", 155.28, 9.5], ["M9", 155.28, 13.5], ["M9", 155.28, 17.5], ["M9", 155.28, 21.5], ["M9", 155.28, 25.5],
  ["M9", 155.28, 60.5], ["M9", 155.28, 64.5], ["M9", 155.28, 68.5], ["M9", 155.28, 72.5], ["M9", 155.28, 76.5],
  ["M9", 155.28, 111.5], ["M9", 155.28, 115.5], ["M9", 155.28, 119.5], ["M9", 155.28, 123.5], ["M9", 155.28, 127.5],
  ["M9", 155.28, 162.5], ["M9", 155.28, 166.5], ["M9", 155.28, 170.5], ["M9", 155.28, 174.5], ["M9", 155.28, 178.5],
  ["M9", 198.48, 9.5], ["M9", 198.48, 13.5], ["M9", 198.48, 17.5], ["M9", 198.48, 21.5], ["M9", 198.48, 25.5],
  ["M9", 198.48, 60.5], ["M9", 198.48, 64.5], ["M9", 198.48, 68.5], ["M9", 198.48, 72.5], ["M9", 198.48, 76.5],
  ["M9", 198.48, 111.5], ["M9", 198.48, 115.5], ["M9", 198.48, 119.5], ["M9", 198.48, 123.5], ["M9", 198.48, 127.5],
  ["M9", 198.48, 162.5], ["M9", 198.48, 166.5], ["M9", 198.48, 170.5], ["M9", 198.48, 174.5], ["M9", 198.48, 178.5],
  ["M9", 241.68, 9.5], ["M9", 241.68, 13.5], ["M9", 241.68, 17.5], ["M9", 241.68, 21.5], ["M9", 241.68, 25.5],
  ["M9", 241.68, 60.5], ["M9", 241.68, 64.5], ["M9", 241.68, 68.5], ["M9", 241.68, 72.5], ["M9", 241.68, 76.5],
  ["M9", 241.68, 111.5], ["M9", 241.68, 115.5], ["M9", 241.68, 119.5], ["M9", 241.68, 123.5], ["M9", 241.68, 127.5],
  ["M9", 241.68, 162.5], ["M9", 241.68, 166.5], ["M9", 241.68, 170.5], ["M9", 241.68, 174.5], ["M9", 241.68, 178.5],
]

# descriptor bits 127 to 64 are named by no descriptor kind, and the interface ignores them
[[allow]]
what = "unread_input"
names = [
  "s_desc_tdata[64]", "s_desc_tdata[65]", "s_desc_tdata[66]", "s_desc_tdata[67]", "s_desc_tdata[68]", "s_desc_tdata[69]", "s_desc_tdata[70]", "s_desc_tdata[71]",
  "s_desc_tdata[72]", "s_desc_tdata[73]", "s_desc_tdata[74]", "s_desc_tdata[75]", "s_desc_tdata[76]", "s_desc_tdata[77]", "s_desc_tdata[78]", "s_desc_tdata[79]",
  "s_desc_tdata[80]", "s_desc_tdata[81]", "s_desc_tdata[82]", "s_desc_tdata[83]", "s_desc_tdata[84]", "s_desc_tdata[85]", "s_desc_tdata[86]", "s_desc_tdata[87]",
  "s_desc_tdata[88]", "s_desc_tdata[89]", "s_desc_tdata[90]", "s_desc_tdata[91]", "s_desc_tdata[92]", "s_desc_tdata[93]", "s_desc_tdata[94]", "s_desc_tdata[95]",
  "s_desc_tdata[96]", "s_desc_tdata[97]", "s_desc_tdata[98]", "s_desc_tdata[99]", "s_desc_tdata[100]", "s_desc_tdata[101]", "s_desc_tdata[102]", "s_desc_tdata[103]",
  "s_desc_tdata[104]", "s_desc_tdata[105]", "s_desc_tdata[106]", "s_desc_tdata[107]", "s_desc_tdata[108]", "s_desc_tdata[109]", "s_desc_tdata[110]", "s_desc_tdata[111]",
  "s_desc_tdata[112]", "s_desc_tdata[113]", "s_desc_tdata[114]", "s_desc_tdata[115]", "s_desc_tdata[116]", "s_desc_tdata[117]", "s_desc_tdata[118]", "s_desc_tdata[119]",
  "s_desc_tdata[120]", "s_desc_tdata[121]", "s_desc_tdata[122]", "s_desc_tdata[123]", "s_desc_tdata[124]", "s_desc_tdata[125]", "s_desc_tdata[126]", "s_desc_tdata[127]",
]
reason = "no descriptor kind uses bits 127 to 64 of a descriptor beat, so the ingress does not store them"
