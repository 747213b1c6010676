include = ["signoff/tsu_1250.limits.toml", "signoff/feed_points_tsu_1250.toml", "signoff/tsu_common.toml"]
design = "design_tsu_1250.json"

[vars]
grade = "tsu_1250"
base = "build/tsu_1250"
build = "build/eco/tsu_1250"

# a rehearsal changes no function, so the base's synthesis stands
[files]
synth = "$base/synth/tsu.v"
def = "$build/final/tsu.def"
gds = "$build/final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_1250/shift.sdc"]

[frozen]
start = "$base/final/tsu.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
# Signal routing lies on M2 to M7 and reaches the cells' pins on M1 through V1, so a rerouted net
# may change any layer from M1 to M7 and the vias between them. Above M7 lie only the supply straps.
layers = ["V7", "M8", "V8", "M9"]
reason = "rehearsal of a metal-only fix on the final layout of grade tsu_1250: a spare buffer is connected, and no cell is added, moved or resized"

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
