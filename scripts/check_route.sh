#!/usr/bin/env bash
# holds a routed and repaired level to no router violation and no negative
# slack in the final probes (one corner and mode a session, setup at SS and
# hold at FF, as sign-off times them), unless signoff/pending lists the miss
# under the project's own key route_<level>
set -euo pipefail
level="$1"
log="build/${level}/route.log"
# each repair round routes again only when it changed something, so the
# last log that holds a detailed route counts
for round_log in "build/${level}/eco1.log" "build/${level}/eco.log"; do
  if grep -q 'DRT-0199' "$round_log" 2>/dev/null; then
    log="$round_log"
  fi
done
probes=()
for mode in func shift; do
  for corner in SS FF; do
    probes+=("build/${level}/reports/final_probe_${mode}_${corner}_paths.rpt")
  done
done
for file in "$log" "${probes[@]}"; do
  if [ ! -s "$file" ]; then
    echo "route check: $file is missing"
    exit 1
  fi
done
violations=$(grep -E 'DRT-0199\]   Number of violations' "$log" | tail -n 1 | awk '{print $NF}' | tr -d '.')
worst() {
  awk '$2 == "slack" && $3 ~ /^\((MET|VIOLATED)\)$/ {print $1; exit}' "$@"
}
wns=""
whs=""
for mode in func shift; do
  setup=$(worst "build/${level}/reports/final_probe_${mode}_SS_paths.rpt")
  hold=$(worst "build/${level}/reports/final_probe_${mode}_FF_paths.rpt")
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "route check: no slack line in the ${mode} probe reports"
    exit 1
  fi
  wns=$(awk -v a="$wns" -v b="$setup" 'BEGIN {print (a == "" || b < a) ? b : a}')
  whs=$(awk -v a="$whs" -v b="$hold" 'BEGIN {print (a == "" || b < a) ? b : a}')
done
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
