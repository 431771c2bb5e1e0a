#!/usr/bin/env bash
# copies a netlist with one flip-flop's D taken from its own QN, so that it
# keeps the X it starts with through any reset
set -euo pipefail
netlist="$1"
flop="$2"
out="$3"

line=$(grep -n -F -e " \\$flop " -e " $flop (" "$netlist" | head -n 1 | cut -d: -f1)
if [ -z "$line" ]; then
  echo "unreset: no instance $flop in $netlist"
  exit 1
fi
output=$(sed -n "${line},/;\$/ s/.*\.QN(\([^)]*\)).*/\1/p" "$netlist")
if [ -z "$output" ]; then
  echo "unreset: no QN net on $flop"
  exit 1
fi
sed -e "${line},/;\$/ s/\.D([^)]*)/.D(${output})/" "$netlist" > "$out"
if cmp -s "$netlist" "$out"; then
  echo "unreset: the copy is unchanged"
  exit 1
fi
echo "unreset: $flop takes its own QN ($output) on D"
