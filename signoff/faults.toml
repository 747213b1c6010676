# Faults the sign-off does not measure itself. Each is planted in the build of the configuration
# that includes this file, through its variables.

[[fault]]
patch = "tests/faults/plane_read_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/plane_write_first.patch"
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
command = "make check-scan GRADE=$grade BUILD=$build"
says = "takes the true value in the netlist"
needs = ["$final/tsu.def", "$views/tsu_chains.txt"]
release = true

[[fault]]
name = "mono_power_high"
build = "sh tests/faults/mono_power_high.sh $checks/power"
command = "python3 checks/power.py judge $checks/power"
says = "mono is 100.00% of stereo full load"
release = true

# a finer clock enable that drops a changing load fails the assertion beside it
[[fault]]
name = "zero_slice_dropped"
patch = "tests/faults/zero_slice_dropped.patch"
command = "sh tests/faults/bench_assertions.sh workload"
says = "zero_slice_kept"
