include = ["signoff/tsu.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 3

[vars]
synth = "build/tsu/synth/tsu.v"
final = "build/tsu/final"

[files]
synth = "$synth"
def = "$final/tsu.def"
gds = "$final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# reset pin into its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flip-flops before any other use"

# reserved packet bits
[[allow]]
what = "unread_input"
names = ["prim_data[36]", "prim_data[37]", "prim_data[38]", "prim_data[39]", "prim_data[40]", "prim_data[41]", "prim_data[42]", "prim_data[43]", "prim_data[44]", "prim_data[45]", "prim_data[46]", "prim_data[47]", "prim_data[56]", "prim_data[57]", "prim_data[58]", "prim_data[59]", "prim_data[60]", "prim_data[61]", "prim_data[62]"]
reason = "bits 47:36 and 62:56 are reserved in both packet types, and the interface ignores them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by location after global placement"

# the committed feed points follow the final layout's M9 straps
[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "$final/feed_points.toml"

# faults the sign-off does not measure itself
[[fault]]
patch = "tests/faults/plane_read_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/plane_write_first.patch"
fails = "bench"

[[fault]]
name = "lane_gate_open"
build = "sh tests/faults/lane_gate_open.sh"
command = "python3 checks/gated_flops.py build/tsu/synth/tsu.v"
says = "g_lane[0].u_lane.u_position_gate.u_icg: ENA tied to 1"
needs = ["build/tsu/synth/tsu.v"]

[[fault]]
name = "scan_stage_flipped"
build = "sh tests/faults/scan_stage_flipped.sh"
command = "make check-scan"
says = "takes the true value in the netlist"
needs = ["build/tsu/final/tsu.def", "build/tsu/views/tsu_chains.txt"]
release = true

[[fault]]
name = "mono_power_high"
build = "sh tests/faults/mono_power_high.sh"
command = "python3 checks/power.py judge build/checks/power"
says = "mono is 100.00% of stereo full load"
release = true
