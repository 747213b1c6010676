#!/bin/sh
# deliberate test bug: the position stage gate of lane 0 has its enable tied to 1
set -e

netlist=${1:?usage: lane_gate_open.sh NETLIST}
gate='g_lane\[0\]\.u_lane\.u_position_gate\.u_icg'

sed -i "/\\\\$gate /,/);/ s/\.ENA([^)]*)/.ENA(1'b1)/" "$netlist"
grep -A4 "\\\\$gate " "$netlist" | grep -q "\.ENA(1'b1)" || { echo "lane_gate_open: $gate not found in $netlist"; exit 1; }
