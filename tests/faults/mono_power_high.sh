#!/bin/sh
# deliberate test bug: the mono run's power report reads the standard-cell power of stereo full load
set -e

folder=${1:?usage: mono_power_high.sh POWER_FOLDER}
stereo=$(sed -n 's/^cells_w //p' "$folder/workload.power")
test -n "$stereo" || { echo "mono_power_high: no cells_w in $folder/workload.power"; exit 1; }
sed -i "s/^cells_w .*/cells_w $stereo/" "$folder/mono.power"
