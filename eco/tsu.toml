include = ["signoff/tsu.limits.toml", "signoff/feed_points.toml", "signoff/tsu_common.toml", "eco/faults.toml"]
design = "build/eco/src/design.json"

[vars]
grade = "tsu"
base = "build/tsu"
build = "build/eco/tsu"
synth = "$build/synth/tsu.v"
final = "$build/final"
views = "$build/views"
checks = "$build/checks"

# The change made in the base's synthesized netlist: a fresh synthesis of the patched RTL maps the
# multipliers otherwise, and equiv fails on every point that it cannot decide.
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

[frozen]
start = "$base/final/tsu.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
# Signal routing lies on M2 to M7 and reaches the cells' pins on M1 through V1, so a rerouted net
# may change any layer from M1 to M7 and the vias between them. Above M7 lie only the supply straps.
layers = ["V7", "M8", "V8", "M9"]
reason = "view drop as a metal-only change of release 1.2: spare cells are connected, and no cell is added, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the committed feed points follow the M9 straps, which the change keeps
[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "$final/feed_points.toml"
