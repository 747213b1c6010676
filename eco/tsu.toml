include = ["signoff/tsu.limits.toml", "signoff/feed_points.toml", "signoff/tsu_common.toml"]
design = "design.json"

[vars]
grade = "tsu"
base = "build/tsu"
build = "build/eco/tsu"

# the RTL is unchanged, so the base's synthesis stands
[files]
synth = "$base/synth/tsu.v"
def = "$build/final/tsu.def"
gds = "$build/final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu/shift.sdc"]

[frozen]
start = "$base/final/tsu.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
# The listed layers are held unchanged. Signal routing lies on M2 to M7 and reaches the cells' pins
# on M1 through V1, so a rerouted net may change any layer from M1 to M7 and the vias between them.
# Above M7 lie only the supply straps (V7, M8, V8, M9), which no spare connection touches.
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only fix on the released layout of grade tsu: spare cells are connected, and no cell is added, moved or resized"
