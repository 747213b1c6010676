# The released bench and design description of release 1.2 on the change's netlists, at gate level:
# no released case writes bits 11:8 of setup control, so the change must keep every released result.
include = ["signoff/tsu_1250.limits.toml", "signoff/feed_points_tsu_1250.toml", "signoff/tsu_common.toml"]
design = "design_tsu_1250.json"

[vars]
build = "build/eco/tsu_1250"

[files]
synth = "$build/synth/tsu.v"
def = "$build/final/tsu.def"
gds = "$build/final/tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_1250/shift.sdc"]
