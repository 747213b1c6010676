include = ["signoff/tsu.limits.toml", "signoff/feed_points.toml", "signoff/tsu_common.toml", "signoff/faults.toml"]
design = "design.json"

[vars]
grade = "tsu"
build = "build/tsu"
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
sdc = ["constraints/tsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu/shift.sdc"]

# the committed feed points follow the final layout's M9 straps
[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "$final/feed_points.toml"
