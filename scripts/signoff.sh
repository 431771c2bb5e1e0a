#!/usr/bin/env bash
# every step runs, also after a failure, and the target fails when any did
set -uo pipefail
cd "$(dirname "$0")/.."

signoff_command=${SIGNOFF:-signoff}
signoff_cores=${SIGNOFF_CORES:-8}
# SIGNOFF_DRY=1 prints each step's command and runs none
dry=${SIGNOFF_DRY:-0}
out=build/signoff_steps
summary=build/signoff_summary.txt
mkdir -p "$out"

names=()
declare -A verdict seconds

# step NAME COMMAND...: a sign-off run passes on SIGNOFF PASS alone and is
# OPEN on SIGNOFF OPEN, which still fails the target; any other step passes on
# exit 0
step() {
  local name="$1"
  shift
  local log="$out/${name}.log"
  local start=$SECONDS status
  names+=("$name")
  echo "== ${name}: $*"
  if [ "$dry" = 1 ]; then
    verdict[$name]=DRY
    seconds[$name]=0
    return
  fi
  "$@" > "$log" 2>&1
  status=$?
  seconds[$name]=$((SECONDS - start))
  verdict[$name]=FAIL
  case "$name" in
    signoff-*)
      case "$status $(grep -E '^SIGNOFF ' "$log" | tail -n 1 | cut -d' ' -f2)" in
        "0 PASS") verdict[$name]=PASS ;;
        "0 OPEN") verdict[$name]=OPEN ;;
      esac
      ;;
    *)
      [ "$status" -eq 0 ] && verdict[$name]=PASS
      ;;
  esac
  echo "${verdict[$name]} ${name} (${seconds[$name]} s, exit ${status}), log in ${log}"
  if [ "${verdict[$name]}" != PASS ]; then
    tail -n 10 "$log" | sed 's/^/    /'
  fi
}

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changes=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
began=$(date -u '+%F %T UTC')
begin=$SECONDS

# layout of both levels
step layout-d2d_link make eco-d2d_link gds-d2d_link views-d2d_link
step layout-celle_d2d make eco-celle_d2d gds-celle_d2d

# whole sign-off runs: the top's levels check reads the partition's run, so
# the partition goes first and keeps the default output folder
step signoff-d2d_link "$signoff_command" run signoff/d2d_link.toml --record -j "$signoff_cores"
step signoff-celle_d2d "$signoff_command" run signoff/celle_d2d.toml --record -j "$signoff_cores"

# own checks
step own-checks make own-checks
step sim-scan make sim-scan
step sim-reset make sim-reset

elapsed=$((SECONDS - begin))
[ "$dry" = 1 ] && exit 0

# summary
failed=0
{
  echo "make signoff at commit ${commit}$([ "$changes" -gt 0 ] && echo ", with ${changes} changed files")"
  echo "started ${began}, took $((elapsed / 60)) min; the runs' figures went to runs/signoff.csv"
  echo
  printf '%-20s %-7s %8s\n' step verdict seconds
  for name in "${names[@]}"; do
    printf '%-20s %-7s %8s\n' "$name" "${verdict[$name]}" "${seconds[$name]}"
  done
  for level in d2d_link celle_d2d; do
    log="$out/signoff-${level}.log"
    echo
    echo "sign-off of ${level}:"
    if [ -s "$log" ]; then
      grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^figures:|^SIGNOFF ' "$log" | sed 's/^/  /'
    else
      echo "  no run"
    fi
  done
  echo
  echo "own checks:"
  for name in own-checks sim-scan sim-reset; do
    [ -s "$out/${name}.log" ] || continue
    grep -E '^own checks|^check-.* failed|^scan shift:|^reset check:|^RESET CHECK' "$out/${name}.log" | sed 's/^/  /'
  done
} > "$summary"

for name in "${names[@]}"; do
  [ "${verdict[$name]}" = PASS ] || failed=$((failed + 1))
done

echo
echo "steps:"
for name in "${names[@]}"; do
  printf '  %-20s %-7s %6s s\n' "$name" "${verdict[$name]}" "${seconds[$name]}"
done
for level in d2d_link celle_d2d; do
  line=$(grep -E '^SIGNOFF ' "$out/signoff-${level}.log" 2>/dev/null | tail -n 1)
  echo "${level}: ${line:-no verdict}"
done
echo "summary in ${summary}"
[ "$failed" -eq 0 ]
