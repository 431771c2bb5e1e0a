#!/usr/bin/env bash
# holds a routed and repaired level to no router violation and no negative slack in the
# flow's own final report, unless signoff/pending lists the miss under the
# project's own key route_<level>
set -euo pipefail
level="$1"
log="build/${level}/route.log"
summary="build/${level}/reports/eco_summary.txt"
# the repair stage routes again only when it changed something
if grep -q 'DRT-0199' "build/${level}/eco.log" 2>/dev/null; then
  log="build/${level}/eco.log"
fi
for file in "$log" "$summary"; do
  if [ ! -s "$file" ]; then
    echo "route check: $file is missing"
    exit 1
  fi
done
violations=$(grep -E 'DRT-0199\]   Number of violations' "$log" | tail -n 1 | awk '{print $NF}' | tr -d '.')
wns=$(awk '$1 == "wns" {print $2}' "$summary")
whs=$(awk '$1 == "whs" {print $2}' "$summary")
if [ -z "$violations" ] || [ -z "$wns" ] || [ -z "$whs" ]; then
  echo "route check: could not read the violation count or the slacks"
  exit 1
fi
echo "route check: ${level} ${violations} router violations, wns ${wns} ps, whs ${whs} ps"
bad=0
if [ "$violations" != "0" ]; then bad=1; fi
if awk -v value="$wns" 'BEGIN {exit !(value < 0)}'; then bad=1; fi
if awk -v value="$whs" 'BEGIN {exit !(value < 0)}'; then bad=1; fi
if [ "$bad" -eq 1 ]; then
  if grep -qE "^route_${level}[[:space:]]" signoff/pending 2>/dev/null; then
    echo "route check: miss listed in signoff/pending as route_${level}"
    exit 0
  fi
  exit 1
fi
