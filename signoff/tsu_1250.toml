include = ["signoff/tsu_1250.limits.toml", "signoff/feed_points_tsu_1250.toml", "signoff/tsu_common.toml", "signoff/faults.toml"]
design = "design_tsu_1250.json"

[vars]
grade = "tsu_1250"
build = "build/tsu_1250"
synth = "$build/synth/tsu.v"
final = "$build/final"
views = "$build/views"
checks = "$build/checks"

[files]
synth = "$synth"
def = "$final/tsu.def"
gds = "$final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_1250/shift.sdc"]

# the committed feed points follow the final layout's M9 straps
[[rebuilt]]
committed = "signoff/feed_points_tsu_1250.toml"
built = "$final/feed_points.toml"
