#!/usr/bin/env bash
# copies a stitched netlist with two chains damaged: in chain OPEN the flop at
# place PLACE takes scan_en on SI, so nothing behind it shifts; in chain SHORT
# the flop at place PLACE takes the SI net of the flop before it, which drops
# out, so the chain is one flop short
set -euo pipefail
netlist="$1"
chains="$2"
open_chain="$3"
short_chain="$4"
place="$5"
out="$6"

member() {
  awk -v chain="$1" -v place="$2" '
    $1 == "chain" { inside = ($2 == chain); count = 0; next }
    inside { count++; if (count == place) { gsub(/\\/, "", $1); print $1; exit } }' "$chains"
}

instance_line() {
  local line
  line=$(grep -n -F -e " \\$1 " -e " $1 (" "$netlist" | head -n 1 | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "scan break: no instance $1 in $netlist" >&2
    exit 1
  fi
  echo "$line"
}

open_flop=$(member "$open_chain" "$place")
short_flop=$(member "$short_chain" "$place")
before_flop=$(member "$short_chain" "$((place - 1))")
if [ -z "$open_flop" ] || [ -z "$short_flop" ] || [ -z "$before_flop" ]; then
  echo "scan break: chain $open_chain or $short_chain has no place $place"
  exit 1
fi
open_line=$(instance_line "$open_flop")
short_line=$(instance_line "$short_flop")
before_line=$(instance_line "$before_flop")
before_net=$(sed -n "${before_line},/;\$/ s/.*\.SI(\([^)]*\)).*/\1/p" "$netlist")
if [ -z "$before_net" ]; then
  echo "scan break: no SI net on $before_flop"
  exit 1
fi

sed -e "${open_line},/;\$/ s/\.SI([^)]*)/.SI(scan_en)/" \
  -e "${short_line},/;\$/ s/\.SI([^)]*)/.SI(${before_net})/" "$netlist" > "$out"
echo "scan break: $open_flop takes scan_en, $short_flop takes $before_net"
if cmp -s "$netlist" "$out"; then
  echo "scan break: the copy is unchanged"
  exit 1
fi
