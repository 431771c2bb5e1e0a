#!/usr/bin/env bash
# the project's test command: every step runs, each is counted, and the
# closing line gives the totals
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

verdict() {
  # a sign-off run passes here on PASS, OPEN or PARTIAL with nothing failing
  local report="$1"
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$report" >/dev/null
}

signoff_step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  step "$name" bash -c "signoff run $* > ${log}.out 2>&1; status=\$?; cat ${log}.out; grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' ${log}.out >/dev/null && [ \$status -eq 0 ]"
}

for level in d2d_link celle_d2d; do
  signoff_step "function-${level}" "signoff/${level}.toml --only lock,design,bench,mutants --out build/ci/signoff-${level}"
done

# reset runs beyond the sign-off bench's twelve, and their wrong expectations
step "bench-resets" make bench-resets
step "bench-resets-rejects" make bench-resets-selftest

for level in d2d_link celle_d2d; do
  step "synth-${level}" make "synth-${level}"
  signoff_step "early-synth-${level}" "signoff/${level}.toml --early build/${level}/synth.v --out build/ci/early-${level}"
done

step "eqcheck-d2d_link" make eqcheck-d2d_link
step "eqcheck-celle_d2d" make eqcheck-celle_d2d

step "place-d2d_link" make place-d2d_link
step "floorplan-check-d2d_link" make check-floorplan-d2d_link
step "floorplan-check-rejects" make check-floorplan-selftest
step "route-d2d_link" make eco-d2d_link gds-d2d_link views-d2d_link
step "route-check-d2d_link" scripts/check_route.sh d2d_link
step "eqcheck-final-d2d_link" make eqcheck-final-d2d_link
step "eqcheck-final-rejects" make eqcheck-final-selftest
step "own-checks-rejects" make own-checks-selftest
step "place-celle_d2d" make place-celle_d2d
step "floorplan-check-celle_d2d" make check-floorplan-celle_d2d
step "route-celle_d2d" make eco-celle_d2d gds-celle_d2d
step "route-check-celle_d2d" scripts/check_route.sh celle_d2d
step "eqcheck-final-celle_d2d" make eqcheck-final-celle_d2d
step "sim-scan-d2d_link" make sim-scan-d2d_link
step "sim-scan-celle_d2d" make sim-scan-celle_d2d
step "sim-scan-rejects" make sim-scan-selftest
step "sim-reset" make sim-reset
step "sim-reset-rtl" make sim-reset-rtl
step "sim-reset-rejects" make sim-reset-selftest
for level in d2d_link celle_d2d; do
  signoff_step "early-placed-${level}" "signoff/${level}.toml --early build/${level}/place.def --out build/ci/early-placed-${level}"
done

if [ "${#failures[@]}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
