# The released bench and design description of release 1.2 on the change's netlists, at gate level:
# no released case writes bits 11:8 of setup control, so the change must keep every released result.
include = ["signoff/tsu.limits.toml", "signoff/feed_points.toml", "signoff/tsu_common.toml"]
design = "design.json"

[vars]
build = "build/eco/tsu"

[files]
synth = "$build/synth/tsu.v"
def = "$build/final/tsu.def"
gds = "$build/final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu/shift.sdc"]
