#!/bin/sh
# deliberate test bug: the first stage of chain 0 is listed with the inverted scan value
set -e

chains=${1:?usage: scan_stage_flipped.sh CHAINS_FILE}
sed -n 1p "$chains" | grep -q '^chain 0 ' || { echo "scan_stage_flipped: $chains does not begin with chain 0"; exit 1; }
sed -i '2s/^  true /  inverted /' "$chains"
sed -n 2p "$chains" | grep -q '^  inverted ' || { echo "scan_stage_flipped: no true stage on line 2 of $chains"; exit 1; }
