#!/usr/bin/env bash
# the project's test command: steps run side by side within a core budget,
# each once its prerequisites have ended, and the closing line gives the
# totals
set -uo pipefail
cd "$(dirname "$0")/.."

# core budget: 15 cores give the layout 6 threads and the function runs 6
# and 3, since the top's mutant check is the longest step
cores=${CI_CORES:-$(nproc)}
layout_threads=${FLOW_THREADS:-$((cores * 2 / 5))}
[ "$layout_threads" -gt 8 ] && layout_threads=8
[ "$layout_threads" -lt 2 ] && layout_threads=2
top_function_threads=$((cores * 2 / 5))
[ "$top_function_threads" -lt 2 ] && top_function_threads=2
link_function_threads=$((cores / 5))
[ "$link_function_threads" -lt 2 ] && link_function_threads=2

out=build/ci
mkdir -p "$out/steps"
rm -f "$out"/steps/*

order=()
declare -A deps want least command verdict_line state threads_of started_at

# add NAME PREFERRED MINIMUM "PREREQUISITES" COMMAND: @T@ in the command
# becomes the thread count given at launch
add() {
  local name="$1"
  order+=("$name")
  want[$name]="$2"
  least[$name]="$3"
  deps[$name]="$4"
  shift 4
  command[$name]="$*"
  verdict_line[$name]=""
  state[$name]=pending
}

# a partial sign-off run passes on exit 0 with a PASS, OPEN or PARTIAL verdict
add_signoff() {
  add "$@"
  verdict_line[$1]='^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The function runs start first with their threads pinned, so that the top's,
# the longest step, is not left with the cores that synthesis leaves free.
# The partition's step leaves out its mutant check, which the whole sign-off
# runs: one of its draw's survivors, which no input reaches, counts as caught
# only when sign-off's proof of it ends within its CPU time, and in CI it did
# not (record ci-6). The top's mutant check, which CI runs, draws over the
# partition's RTL too.
add_signoff function-celle_d2d "$top_function_threads" "$top_function_threads" "" \
  signoff run signoff/celle_d2d.toml --only lock,design,bench,coverage,mutants -j @T@ --out "$out/signoff-celle_d2d"
add_signoff function-d2d_link "$link_function_threads" "$link_function_threads" "" \
  signoff run signoff/d2d_link.toml --only lock,design,bench,coverage -j @T@ --out "$out/signoff-d2d_link"

# layout chain, which is the longest path
lt=$layout_threads
add synth-d2d_link "$lt" "$lt" "" make synth-d2d_link SYNTH_THREADS=@T@
add synth-celle_d2d "$lt" "$lt" "" make synth-celle_d2d SYNTH_THREADS=@T@
add place-d2d_link "$lt" "$lt" "synth-d2d_link" make place-d2d_link FLOW_THREADS=@T@
add route-d2d_link "$lt" "$lt" "place-d2d_link" make eco-d2d_link gds-d2d_link views-d2d_link probe-final-d2d_link FLOW_THREADS=@T@
add place-celle_d2d "$lt" "$lt" "route-d2d_link synth-celle_d2d" make place-celle_d2d FLOW_THREADS=@T@
add route-celle_d2d "$lt" "$lt" "place-celle_d2d" make eco-celle_d2d gds-celle_d2d probe-final-celle_d2d FLOW_THREADS=@T@

# Checks of a built stage name that stage's database with make -o, so that
# they never restamp the inputs of a stage that the layout chain is running.
# The equivalence proofs keep their own thread counts, 8 and 6 (tools/README.rst).
synth_proof_threads=$((cores < 8 ? cores : 8))
final_proof_threads=$((cores < 6 ? cores : 6))
add_signoff early-placed-celle_d2d 3 2 "place-celle_d2d" \
  signoff run signoff/celle_d2d.toml --early build/celle_d2d/place.def -j @T@ --out "$out/early-placed-celle_d2d"
add sim-cells 1 1 "" make build/sim/cells/cells.f
# reset runs beyond the sign-off bench's twelve, and their wrong expectations
add bench-resets 2 2 "" make bench-resets
add bench-resets-rejects 1 1 "bench-resets" make bench-resets-selftest
add sim-reset-rtl 2 1 "sim-cells" make sim-reset-rtl SIM_THREADS=@T@
for level in d2d_link celle_d2d; do
  add "equiv-${level}" "$synth_proof_threads" "$synth_proof_threads" "synth-${level}" make -o "build/${level}/synth.v" "equiv-${level}"
  add_signoff "early-synth-${level}" 3 2 "synth-${level}" \
    signoff run "signoff/${level}.toml" --early "build/${level}/synth.v" -j @T@ --out "$out/early-${level}"
done
add floorplan-check-d2d_link 1 1 "place-d2d_link" make -o build/d2d_link/place.odb check-floorplan-d2d_link
add floorplan-check-rejects 1 1 "place-d2d_link" make -o build/d2d_link/place.odb check-floorplan-selftest
add_signoff early-placed-d2d_link 3 2 "place-d2d_link" \
  signoff run signoff/d2d_link.toml --early build/d2d_link/place.def -j @T@ --out "$out/early-placed-d2d_link"
add route-check-d2d_link 1 1 "route-d2d_link" scripts/check_route.sh d2d_link
add equiv-final-d2d_link "$final_proof_threads" "$final_proof_threads" "route-d2d_link" make equiv-final-d2d_link
add equiv-final-rejects "$final_proof_threads" "$final_proof_threads" "route-d2d_link" make equiv-final-selftest
add own-checks-rejects 2 1 "route-d2d_link route-celle_d2d" make own-checks-selftest CHECK_THREADS=@T@
add sim-scan-d2d_link 2 1 "route-d2d_link sim-cells" make sim-scan-d2d_link SIM_THREADS=@T@
add sim-scan-rejects 2 1 "route-d2d_link sim-cells" make sim-scan-selftest SIM_THREADS=@T@
add floorplan-check-celle_d2d 1 1 "place-celle_d2d" make -o build/celle_d2d/place.odb check-floorplan-celle_d2d
add route-check-celle_d2d 1 1 "route-celle_d2d" scripts/check_route.sh celle_d2d
add equiv-final-celle_d2d "$final_proof_threads" "$final_proof_threads" "route-celle_d2d" make equiv-final-celle_d2d
add sim-scan-celle_d2d 2 1 "route-celle_d2d sim-cells" make sim-scan-celle_d2d SIM_THREADS=@T@
add sim-reset 2 1 "route-celle_d2d sim-cells" make sim-reset SIM_THREADS=@T@
add sim-reset-rejects 2 1 "route-celle_d2d sim-cells" make sim-reset-selftest SIM_THREADS=@T@

# one step in the background: its log, then a result line of verdict,
# seconds and threads. A step runs even after a prerequisite failed, and
# fails by itself where an input is missing.
run_step() {
  local name="$1" threads="$2"
  local log="$out/${name}.log"
  local start=$SECONDS
  local line="${command[$name]//@T@/$threads}"
  local result=FAIL dep
  : > "$log"
  for dep in ${deps[$name]}; do
    if [ "${state[$dep]}" = fail ]; then
      echo "ci: ${dep} failed, so this step runs on what it left" >> "$log"
    fi
  done
  if $line >> "$log" 2>&1; then
    if [ -z "${verdict_line[$name]}" ] || grep -qE "${verdict_line[$name]}" "$log"; then
      result=PASS
    fi
  fi
  echo "$result $((SECONDS - start)) $threads" > "$out/steps/$name"
}

# machine's memory in use, sampled every 10 s: other work on the machine counts too
memory_sampler() {
  local peak=0 used
  while :; do
    used=$(awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} END {printf "%d", (total - free) / 1048576}' /proc/meminfo)
    if [ "$used" -gt "$peak" ]; then
      peak=$used
      echo "$peak" > "$out/memory_peak_gb"
    fi
    sleep 10
  done
}
memory_sampler &
sampler=$!

report() {
  local name="$1" verdict seconds threads
  [ -s "$out/steps/$name" ] || echo "FAIL 0 ${threads_of[$name]}" > "$out/steps/$name"
  read -r verdict seconds threads < "$out/steps/$name"
  if [ "$verdict" = PASS ]; then
    state[$name]=pass
    echo "PASS ${name} (${seconds} s, ${threads} threads)"
  else
    state[$name]=fail
    echo "FAIL ${name} (${seconds} s, ${threads} threads), last lines of $out/${name}.log:"
    tail -15 "$out/${name}.log" | sed 's/^/    /'
  fi
}

# scheduler
begin=$SECONDS
used=0
running=0
declare -A running_name
while :; do
  for name in "${order[@]}"; do
    [ "${state[$name]}" = pending ] || continue
    ready=1
    for dep in ${deps[$name]}; do
      case "${state[$dep]}" in
        pass|fail) ;;
        *) ready=0 ;;
      esac
    done
    [ "$ready" -eq 1 ] || continue
    threads=${want[$name]}
    free=$((cores - used))
    [ "$threads" -gt "$free" ] && threads=$free
    if [ "$threads" -lt "${least[$name]}" ]; then
      [ "$used" -eq 0 ] || continue
      threads=${least[$name]}
    fi
    run_step "$name" "$threads" &
    running_name[$!]="$name"
    threads_of[$name]=$threads
    started_at[$name]=$((SECONDS - begin))
    state[$name]=running
    used=$((used + threads))
    running=$((running + 1))
  done
  [ "$running" -gt 0 ] || break
  wait -n -p finished
  name="${running_name[$finished]}"
  unset "running_name[$finished]"
  used=$((used - threads_of[$name]))
  running=$((running - 1))
  report "$name"
done
elapsed=$((SECONDS - begin))
kill "$sampler" 2>/dev/null
wait "$sampler" 2>/dev/null

# run record
passed=0
failed=0
failures=()
{
  echo "commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
  echo "budget ${cores} cores, layout ${layout_threads} threads"
  printf '%-28s %-7s %6s %8s %8s\n' step verdict start seconds threads
  for name in "${order[@]}"; do
    read -r verdict seconds threads 2>/dev/null < "$out/steps/$name" || { verdict=FAIL; seconds=0; threads=0; }
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
    printf '%-28s %-7s %6s %8s %8s\n' "$name" "$verdict" "${started_at[$name]:-}" "$seconds" "$threads"
  done
  printf 'duration %d s (%d min %02d s)\n' "$elapsed" $((elapsed / 60)) $((elapsed % 60))
  echo "memory in use on the machine at most $(cat "$out/memory_peak_gb" 2>/dev/null || echo unknown) GB"
} > "$out/record.txt"
echo
cat "$out/record.txt"

# the failed steps' own lines once more at the end, where a shortened copy
# of this output still shows them: a sign-off run's failing checks with
# their detail lines, any other step's last lines
if [ "${#failures[@]}" -gt 0 ]; then
  for name in "${failures[@]}"; do
    echo "== ${name}"
    log="$out/${name}.log"
    if [ ! -s "$log" ]; then
      echo "    (no log)"
    elif [ -n "${verdict_line[$name]}" ] && grep -qE '^(FAIL|ERROR) |^SIGNOFF ' "$log"; then
      awk '/^(FAIL|ERROR) / {show = 1; print; next} /^[A-Z/]+ / {show = 0} /^SIGNOFF / {print; next} show && /^ / {print}' "$log" \
        | head -40 | sed 's/^/    /'
    else
      tail -15 "$log" | sed 's/^/    /'
    fi
  done
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
