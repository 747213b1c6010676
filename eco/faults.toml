# Faults of the change's configurations, planted in a copy of the project through its variables. The
# patched sources are copies, so a fault in rtl/ is carried into them by eco-source.

[[fault]]
patch = "tests/faults/plane_read_late.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/plane_write_first.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
name = "lane_gate_open"
build = "sh tests/faults/lane_gate_open.sh $synth"
command = "python3 checks/gated_flops.py $synth"
says = "g_lane[0].u_lane.u_position_gate.u_icg: ENA tied to 1"
needs = ["$synth"]

[[fault]]
name = "scan_stage_flipped"
build = "sh tests/faults/scan_stage_flipped.sh $views/tsu_chains.txt"
command = "make check-scan GRADE=$grade CHANGE=view_drop"
says = "takes the true value in the netlist"
needs = ["$final/tsu.def", "$views/tsu_chains.txt"]
release = true

[[fault]]
name = "mono_power_high"
build = "sh tests/faults/mono_power_high.sh $checks/power"
command = "python3 checks/power.py judge $checks/power"
says = "mono is 100.00% of stereo full load"
release = true

# The layout script wires drop bit 0 to view 1's gate and bit 1 to view 0's. A difference shows only
# several cycles after a configuration write, so the proof finds no trace and ends undecided, which
# fails it.
[[fault]]
name = "view_drop_swapped"
build = "sh tests/faults/view_drop_swapped.sh $build/final/tsu.v $build/reports/view_drop_map.txt"
command = "make equiv-eco-final GRADE=$grade CHANGE=view_drop"
says = "equiv-eco: eco_final fails"
needs = ["$build/final/tsu.v", "$synth", "$base/synth/tsu.v"]
release = true
