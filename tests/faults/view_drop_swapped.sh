#!/bin/sh
# deliberate test bug: drop bit 0 gates view 1 and drop bit 1 gates view 0, as if the layout had
# wired each bit to the other view's gate
set -e

netlist=${1:?usage: view_drop_swapped.sh NETLIST MAP}
map=${2:?usage: view_drop_swapped.sh NETLIST MAP}

gate_of() {
  awk -v role="view_gate[$1]" '$1 == role {print $2}' "$map"
}
first=$(gate_of 0)
second=$(gate_of 1)
if [ "$(printf '%s\n' "$first" | wc -w)" != 1 ] || [ "$(printf '%s\n' "$second" | wc -w)" != 1 ]; then
  echo "view_drop_swapped: no single view_gate[0] and view_gate[1] in $map"
  exit 1
fi

# the B1 nets of both gates, then each written into the other
awk -v first="$first" -v second="$second" '
  function b1(line) {
    start = index(line, ".B1(")
    if (!start) return ""
    rest = substr(line, start + 4)
    return substr(rest, 1, index(rest, ")") - 1)
  }
  FNR == 1 { pass++ }
  {
    if (index($0, " " first " (")) { inside = first; seen[first]++ }
    else if (index($0, " " second " (")) { inside = second; seen[second]++ }
    line = $0
    if (inside != "" && b1(line) != "") {
      if (pass == 1) net[inside] = b1(line)
      else {
        start = index(line, ".B1(")
        rest = substr(line, start + 4)
        line = substr(line, 1, start + 3) net[inside == first ? second : first] substr(rest, index(rest, ")"))
        swapped++
      }
    }
    if (inside != "" && index($0, ");")) inside = ""
    if (pass == 2) print line
  }
  END {
    if (seen[first] != 2 || seen[second] != 2 || swapped != 2 || net[first] == net[second]) {
      print "view_drop_swapped: gates " first " and " second " not found once each with a B1 net" > "/dev/stderr"
      exit 1
    }
  }' "$netlist" "$netlist" > "$netlist.swapped"
mv "$netlist.swapped" "$netlist"
