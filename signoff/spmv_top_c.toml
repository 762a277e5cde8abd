# the b stepping's bars first, so that they bind, then the level's locked limits
include = ["signoff/b_stepping.limits.toml", "signoff/spmv_top.limits.toml"]
design = "designs/spmv_top_c.json"

# the a stepping's database, the b stepping's with the partitions' b views, and the partitions'
# b sign-off runs
[vars]
a_root = "build"
b_root = "build"
signoff_root = "build/signoff"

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
# to 88.966 (goals cannot be named here, since a goal is not a check).
# the bench reads the patched copies, so each fault remakes them.
[[fault]]
patch = "tests/faults/row_end_bubble.patch"
build = "make c-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_gating_async.patch"
build = "make c-sources"
fails = "bench"

# written by scripts/bump_pattern.py --shift 21.6 25.5 for the 271.296 x 187.92 um die: the chip's bump grid,
# 43.2 um a rail in x and 51 um in y, stands 21.6 um east and 25.5 um north of the engine's own. 16 um pads are
# cut at the die's edge, and each pad's current enters the M9 straps of its rail under it, at points 4 um apart.
[power]
sources.VDD = [
  ["M9", 22.98, 35], ["M9", 22.98, 39], ["M9", 22.98, 43], ["M9", 22.98, 47], ["M9", 22.98, 51],
  ["M9", 22.98, 86], ["M9", 22.98, 90], ["M9", 22.98, 94], ["M9", 22.98, 98], ["M9", 22.98, 102],
  ["M9", 22.98, 137], ["M9", 22.98, 141], ["M9", 22.98, 145], ["M9", 22.98, 149], ["M9", 22.98, 153],
  ["M9", 28.38, 35], ["M9", 28.38, 39], ["M9", 28.38, 43], ["M9", 28.38, 47], ["M9", 28.38, 51],
  ["M9", 28.38, 86], ["M9", 28.38, 90], ["M9", 28.38, 94], ["M9", 28.38, 98], ["M9", 28.38, 102],
  ["M9", 28.38, 137], ["M9", 28.38, 141], ["M9", 28.38, 145], ["M9", 28.38, 149], ["M9", 28.38, 153],
  ["M9", 33.78, 35], ["M9", 33.78, 39], ["M9", 33.78, 43], ["M9", 33.78, 47], ["M9", 33.78, 51],
  ["M9", 33.78, 86], ["M9", 33.78, 90], ["M9", 33.78, 94], ["M9", 33.78, 98], ["M9", 33.78, 102],
  ["M9", 33.78, 137], ["M9", 33.78, 141], ["M9", 33.78, 145], ["M9", 33.78, 149], ["M9", 33.78, 153],
  ["M9", 66.18, 35], ["M9", 66.18, 39], ["M9", 66.18, 43], ["M9", 66.18, 47], ["M9", 66.18, 51],
  ["M9", 66.18, 86], ["M9", 66.18, 90], ["M9", 66.18, 94], ["M9", 66.18, 98], ["M9", 66.18, 102],
  ["M9", 66.18, 137], ["M9", 66.18, 141], ["M9", 66.18, 145], ["M9", 66.18, 149], ["M9", 66.18, 153],
  ["M9", 71.58, 35], ["M9", 71.58, 39], ["M9", 71.58, 43], ["M9", 71.58, 47], ["M9", 71.58, 51],
  ["M9", 71.58, 86], ["M9", 71.58, 90], ["M9", 71.58, 94], ["M9", 71.58, 98], ["M9", 71.58, 102],
  ["M9", 71.58, 137], ["M9", 71.58, 141], ["M9", 71.58, 145], ["M9", 71.58, 149], ["M9", 71.58, 153],
  ["M9", 76.98, 35], ["M9", 76.98, 39], ["M9", 76.98, 43], ["M9", 76.98, 47], ["M9", 76.98, 51],
  ["M9", 76.98, 86], ["M9", 76.98, 90], ["M9", 76.98, 94], ["M9", 76.98, 98], ["M9", 76.98, 102],
  ["M9", 76.98, 137], ["M9", 76.98, 141], ["M9", 76.98, 145], ["M9", 76.98, 149], ["M9", 76.98, 153],
  ["M9", 109.38, 35], ["M9", 109.38, 39], ["M9", 109.38, 43], ["M9", 109.38, 47], ["M9", 109.38, 51],
  ["M9", 109.38, 86], ["M9", 109.38, 90], ["M9", 109.38, 94], ["M9", 109.38, 98], ["M9", 109.38, 102],
  ["M9", 109.38, 137], ["M9", 109.38, 141], ["M9", 109.38, 145], ["M9", 109.38, 149], ["M9", 109.38, 153],
  ["M9", 114.78, 35], ["M9", 114.78, 39], ["M9", 114.78, 43], ["M9", 114.78, 47], ["M9", 114.78, 51],
  ["M9", 114.78, 86], ["M9", 114.78, 90], ["M9", 114.78, 94], ["M9", 114.78, 98], ["M9", 114.78, 102],
  ["M9", 114.78, 137], ["M9", 114.78, 141], ["M9", 114.78, 145], ["M9", 114.78, 149], ["M9", 114.78, 153],
  ["M9", 120.18, 35], ["M9", 120.18, 39], ["M9", 120.18, 43], ["M9", 120.18, 47], ["M9", 120.18, 51],
  ["M9", 120.18, 86], ["M9", 120.18, 90], ["M9", 120.18, 94], ["M9", 120.18, 98], ["M9", 120.18, 102],
  ["M9", 120.18, 137], ["M9", 120.18, 141], ["M9", 120.18, 145], ["M9", 120.18, 149], ["M9", 120.18, 153],
  ["M9", 152.58, 35], ["M9", 152.58, 39], ["M9", 152.58, 43], ["M9", 152.58, 47], ["M9", 152.58, 51],
  ["M9", 152.58, 86], ["M9", 152.58, 90], ["M9", 152.58, 94], ["M9", 152.58, 98], ["M9", 152.58, 102],
  ["M9", 152.58, 137], ["M9", 152.58, 141], ["M9", 152.58, 145], ["M9", 152.58, 149], ["M9", 152.58, 153],
  ["M9", 157.98, 35], ["M9", 157.98, 39], ["M9", 157.98, 43], ["M9", 157.98, 47], ["M9", 157.98, 51],
  ["M9", 157.98, 86], ["M9", 157.98, 90], ["M9", 157.98, 94], ["M9", 157.98, 98], ["M9", 157.98, 102],
  ["M9", 157.98, 137], ["M9", 157.98, 141], ["M9", 157.98, 145], ["M9", 157.98, 149], ["M9", 157.98, 153],
  ["M9", 163.38, 35], ["M9", 163.38, 39], ["M9", 163.38, 43], ["M9", 163.38, 47], ["M9", 163.38, 51],
  ["M9", 163.38, 86], ["M9", 163.38, 90], ["M9", 163.38, 94], ["M9", 163.38, 98], ["M9", 163.38, 102],
  ["M9", 163.38, 137], ["M9", 163.38, 141], ["M9", 163.38, 145], ["M9", 163.38, 149], ["M9", 163.38, 153],
  ["M9", 195.78, 35], ["M9", 195.78, 39], ["M9", 195.78, 43], ["M9", 195.78, 47], ["M9", 195.78, 51],
  ["M9", 195.78, 86], ["M9", 195.78, 90], ["M9", 195.78, 94], ["M9", 195.78, 98], ["M9", 195.78, 102],
  ["M9", 195.78, 137], ["M9", 195.78, 141], ["M9", 195.78, 145], ["M9", 195.78, 149], ["M9", 195.78, 153],
  ["M9", 201.18, 35], ["M9", 201.18, 39], ["M9", 201.18, 43], ["M9", 201.18, 47], ["M9", 201.18, 51],
  ["M9", 201.18, 86], ["M9", 201.18, 90], ["M9", 201.18, 94], ["M9", 201.18, 98], ["M9", 201.18, 102],
  ["M9", 201.18, 137], ["M9", 201.18, 141], ["M9", 201.18, 145], ["M9", 201.18, 149], ["M9", 201.18, 153],
  ["M9", 206.58, 35], ["M9", 206.58, 39], ["M9", 206.58, 43], ["M9", 206.58, 47], ["M9", 206.58, 51],
  ["M9", 206.58, 86], ["M9", 206.58, 90], ["M9", 206.58, 94], ["M9", 206.58, 98], ["M9", 206.58, 102],
  ["M9", 206.58, 137], ["M9", 206.58, 141], ["M9", 206.58, 145], ["M9", 206.58, 149], ["M9", 206.58, 153],
  ["M9", 238.98, 35], ["M9", 238.98, 39], ["M9", 238.98, 43], ["M9", 238.98, 47], ["M9", 238.98, 51],
  ["M9", 238.98, 86], ["M9", 238.98, 90], ["M9", 238.98, 94], ["M9", 238.98, 98], ["M9", 238.98, 102],
  ["M9", 238.98, 137], ["M9", 238.98, 141], ["M9", 238.98, 145], ["M9", 238.98, 149], ["M9", 238.98, 153],
  ["M9", 244.38, 35], ["M9", 244.38, 39], ["M9", 244.38, 43], ["M9", 244.38, 47], ["M9", 244.38, 51],
  ["M9", 244.38, 86], ["M9", 244.38, 90], ["M9", 244.38, 94], ["M9", 244.38, 98], ["M9", 244.38, 102],
  ["M9", 244.38, 137], ["M9", 244.38, 141], ["M9", 244.38, 145], ["M9", 244.38, 149], ["M9", 244.38, 153],
  ["M9", 249.78, 35], ["M9", 249.78, 39], ["M9", 249.78, 43], ["M9", 249.78, 47], ["M9", 249.78, 51],
  ["M9", 249.78, 86], ["M9", 249.78, 90], ["M9", 249.78, 94], ["M9", 249.78, 98], ["M9", 249.78, 102],
  ["M9", 249.78, 137], ["M9", 249.78, 141], ["M9", 249.78, 145], ["M9", 249.78, 149], ["M9", 249.78, 153],
]
sources.VSS = [
  ["M9", 4.08, 35], ["M9", 4.08, 39], ["M9", 4.08, 43], ["M9", 4.08, 47], ["M9", 4.08, 51],
  ["M9", 4.08, 86], ["M9", 4.08, 90], ["M9", 4.08, 94], ["M9", 4.08, 98], ["M9", 4.08, 102],
  ["M9", 4.08, 137], ["M9", 4.08, 141], ["M9", 4.08, 145], ["M9", 4.08, 149], ["M9", 4.08, 153],
  ["M9", 9.48, 35], ["M9", 9.48, 39], ["M9", 9.48, 43], ["M9", 9.48, 47], ["M9", 9.48, 51],
  ["M9", 9.48, 86], ["M9", 9.48, 90], ["M9", 9.48, 94], ["M9", 9.48, 98], ["M9", 9.48, 102],
  ["M9", 9.48, 137], ["M9", 9.48, 141], ["M9", 9.48, 145], ["M9", 9.48, 149], ["M9", 9.48, 153],
  ["M9", 41.88, 35], ["M9", 41.88, 39], ["M9", 41.88, 43], ["M9", 41.88, 47], ["M9", 41.88, 51],
  ["M9", 41.88, 86], ["M9", 41.88, 90], ["M9", 41.88, 94], ["M9", 41.88, 98], ["M9", 41.88, 102],
  ["M9", 41.88, 137], ["M9", 41.88, 141], ["M9", 41.88, 145], ["M9", 41.88, 149], ["M9", 41.88, 153],
  ["M9", 47.28, 35], ["M9", 47.28, 39], ["M9", 47.28, 43], ["M9", 47.28, 47], ["M9", 47.28, 51],
  ["M9", 47.28, 86], ["M9", 47.28, 90], ["M9", 47.28, 94], ["M9", 47.28, 98], ["M9", 47.28, 102],
  ["M9", 47.28, 137], ["M9", 47.28, 141], ["M9", 47.28, 145], ["M9", 47.28, 149], ["M9", 47.28, 153],
  ["M9", 52.68, 35], ["M9", 52.68, 39], ["M9", 52.68, 43], ["M9", 52.68, 47], ["M9", 52.68, 51],
  ["M9", 52.68, 86], ["M9", 52.68, 90], ["M9", 52.68, 94], ["M9", 52.68, 98], ["M9", 52.68, 102],
  ["M9", 52.68, 137], ["M9", 52.68, 141], ["M9", 52.68, 145], ["M9", 52.68, 149], ["M9", 52.68, 153],
  ["M9", 85.08, 35], ["M9", 85.08, 39], ["M9", 85.08, 43], ["M9", 85.08, 47], ["M9", 85.08, 51],
  ["M9", 85.08, 86], ["M9", 85.08, 90], ["M9", 85.08, 94], ["M9", 85.08, 98], ["M9", 85.08, 102],
  ["M9", 85.08, 137], ["M9", 85.08, 141], ["M9", 85.08, 145], ["M9", 85.08, 149], ["M9", 85.08, 153],
  ["M9", 90.48, 35], ["M9", 90.48, 39], ["M9", 90.48, 43], ["M9", 90.48, 47], ["M9", 90.48, 51],
  ["M9", 90.48, 86], ["M9", 90.48, 90], ["M9", 90.48, 94], ["M9", 90.48, 98], ["M9", 90.48, 102],
  ["M9", 90.48, 137], ["M9", 90.48, 141], ["M9", 90.48, 145], ["M9", 90.48, 149], ["M9", 90.48, 153],
  ["M9", 95.88, 35], ["M9", 95.88, 39], ["M9", 95.88, 43], ["M9", 95.88, 47], ["M9", 95.88, 51],
  ["M9", 95.88, 86], ["M9", 95.88, 90], ["M9", 95.88, 94], ["M9", 95.88, 98], ["M9", 95.88, 102],
  ["M9", 95.88, 137], ["M9", 95.88, 141], ["M9", 95.88, 145], ["M9", 95.88, 149], ["M9", 95.88, 153],
  ["M9", 128.28, 35], ["M9", 128.28, 39], ["M9", 128.28, 43], ["M9", 128.28, 47], ["M9", 128.28, 51],
  ["M9", 128.28, 86], ["M9", 128.28, 90], ["M9", 128.28, 94], ["M9", 128.28, 98], ["M9", 128.28, 102],
  ["M9", 128.28, 137], ["M9", 128.28, 141], ["M9", 128.28, 145], ["M9", 128.28, 149], ["M9", 128.28, 153],
  ["M9", 133.68, 35], ["M9", 133.68, 39], ["M9", 133.68, 43], ["M9", 133.68, 47], ["M9", 133.68, 51],
  ["M9", 133.68, 86], ["M9", 133.68, 90], ["M9", 133.68, 94], ["M9", 133.68, 98], ["M9", 133.68, 102],
  ["M9", 133.68, 137], ["M9", 133.68, 141], ["M9", 133.68, 145], ["M9", 133.68, 149], ["M9", 133.68, 153],
  ["M9", 139.08, 35], ["M9", 139.08, 39], ["M9", 139.08, 43], ["M9", 139.08, 47], ["M9", 139.08, 51],
  ["M9", 139.08, 86], ["M9", 139.08, 90], ["M9", 139.08, 94], ["M9", 139.08, 98], ["M9", 139.08, 102],
  ["M9", 139.08, 137], ["M9", 139.08, 141], ["M9", 139.08, 145], ["M9", 139.08, 149], ["M9", 139.08, 153],
  ["M9", 171.48, 35], ["M9", 171.48, 39], ["M9", 171.48, 43], ["M9", 171.48, 47], ["M9", 171.48, 51],
  ["M9", 171.48, 86], ["M9", 171.48, 90], ["M9", 171.48, 94], ["M9", 171.48, 98], ["M9", 171.48, 102],
  ["M9", 171.48, 137], ["M9", 171.48, 141], ["M9", 171.48, 145], ["M9", 171.48, 149], ["M9", 171.48, 153],
  ["M9", 176.88, 35], ["M9", 176.88, 39], ["M9", 176.88, 43], ["M9", 176.88, 47], ["M9", 176.88, 51],
  ["M9", 176.88, 86], ["M9", 176.88, 90], ["M9", 176.88, 94], ["M9", 176.88, 98], ["M9", 176.88, 102],
  ["M9", 176.88, 137], ["M9", 176.88, 141], ["M9", 176.88, 145], ["M9", 176.88, 149], ["M9", 176.88, 153],
  ["M9", 182.28, 35], ["M9", 182.28, 39], ["M9", 182.28, 43], ["M9", 182.28, 47], ["M9", 182.28, 51],
  ["M9", 182.28, 86], ["M9", 182.28, 90], ["M9", 182.28, 94], ["M9", 182.28, 98], ["M9", 182.28, 102],
  ["M9", 182.28, 137], ["M9", 182.28, 141], ["M9", 182.28, 145], ["M9", 182.28, 149], ["M9", 182.28, 153],
  ["M9", 214.68, 35], ["M9", 214.68, 39], ["M9", 214.68, 43], ["M9", 214.68, 47], ["M9", 214.68, 51],
  ["M9", 214.68, 86], ["M9", 214.68, 90], ["M9", 214.68, 94], ["M9", 214.68, 98], ["M9", 214.68, 102],
  ["M9", 214.68, 137], ["M9", 214.68, 141], ["M9", 214.68, 145], ["M9", 214.68, 149], ["M9", 214.68, 153],
  ["M9", 220.08, 35], ["M9", 220.08, 39], ["M9", 220.08, 43], ["M9", 220.08, 47], ["M9", 220.08, 51],
  ["M9", 220.08, 86], ["M9", 220.08, 90], ["M9", 220.08, 94], ["M9", 220.08, 98], ["M9", 220.08, 102],
  ["M9", 220.08, 137], ["M9", 220.08, 141], ["M9", 220.08, 145], ["M9", 220.08, 149], ["M9", 220.08, 153],
  ["M9", 225.48, 35], ["M9", 225.48, 39], ["M9", 225.48, 43], ["M9", 225.48, 47], ["M9", 225.48, 51],
  ["M9", 225.48, 86], ["M9", 225.48, 90], ["M9", 225.48, 94], ["M9", 225.48, 98], ["M9", 225.48, 102],
  ["M9", 225.48, 137], ["M9", 225.48, 141], ["M9", 225.48, 145], ["M9", 225.48, 149], ["M9", 225.48, 153],
  ["M9", 257.88, 35], ["M9", 257.88, 39], ["M9", 257.88, 43], ["M9", 257.88, 47], ["M9", 257.88, 51],
  ["M9", 257.88, 86], ["M9", 257.88, 90], ["M9", 257.88, 94], ["M9", 257.88, 98], ["M9", 257.88, 102],
  ["M9", 257.88, 137], ["M9", 257.88, 141], ["M9", 257.88, 145], ["M9", 257.88, 149], ["M9", 257.88, 153],
  ["M9", 263.28, 35], ["M9", 263.28, 39], ["M9", 263.28, 43], ["M9", 263.28, 47], ["M9", 263.28, 51],
  ["M9", 263.28, 86], ["M9", 263.28, 90], ["M9", 263.28, 94], ["M9", 263.28, 98], ["M9", 263.28, 102],
  ["M9", 263.28, 137], ["M9", 263.28, 141], ["M9", 263.28, 145], ["M9", 263.28, 149], ["M9", 263.28, 153],
  ["M9", 268.68, 35], ["M9", 268.68, 39], ["M9", 268.68, 43], ["M9", 268.68, 47], ["M9", 268.68, 51],
  ["M9", 268.68, 86], ["M9", 268.68, 90], ["M9", 268.68, 94], ["M9", 268.68, 98], ["M9", 268.68, 102],
  ["M9", 268.68, 137], ["M9", 268.68, 141], ["M9", 268.68, 145], ["M9", 268.68, 149], ["M9", 268.68, 153],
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

# the top's own layout is a copy of b's, and its GDS holds the c reduce
[files]
synth = "$a_root/spmv_top/6_final.v"
def = "$b_root/spmv_top_c/6_final.def"
gds = "$b_root/spmv_top_c/6_final.gds"

# sign-off takes no frozen start that is the final layout's own file or a copy of it, so the top's b
# netlist is the start, and the copy of its b layout is held by the c top's make step
[frozen]
start = "$b_root/spmv_top_b/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the c stepping changes the reduce alone, so the top keeps its b netlist, cells and clock tree"

[[macro]]
name = "spmv_lane"
lef = "$b_root/spmv_lane_b/views/spmv_lane.lef"
gds = "$b_root/spmv_lane_b/views/spmv_lane.gds"
lib = { slow = "$b_root/spmv_lane_b/signoff_views/spmv_lane_slow.lib", typical = "$b_root/spmv_lane_b/signoff_views/spmv_lane_typical.lib", fast = "$b_root/spmv_lane_b/signoff_views/spmv_lane_fast.lib" }
report = "$signoff_root/spmv_lane_b/report.json"

[[macro]]
name = "spmv_reduce"
lef = "$b_root/spmv_reduce_c/views/spmv_reduce.lef"
gds = "$b_root/spmv_reduce_c/views/spmv_reduce.gds"
lib = { slow = "$b_root/spmv_reduce_c/signoff_views/spmv_reduce_slow.lib", typical = "$b_root/spmv_reduce_c/signoff_views/spmv_reduce_typical.lib", fast = "$b_root/spmv_reduce_c/signoff_views/spmv_reduce_fast.lib" }
report = "$signoff_root/spmv_reduce_c/report.json"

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
