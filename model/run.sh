#!/bin/sh
# usage: run.sh NAME MODEL OUTDIR [EXPECTED]
# Generates, compiles and runs one rumur model. Without EXPECTED the run must
# end with no error; with it, the run must report an error whose text
# contains EXPECTED. Any other outcome, a time-out included, fails.
set -u

name=$1
model=$2
out=$3
expected=${4:-}
timeout_s=${MODEL_TIMEOUT_S:-300}
threads=${MODEL_THREADS:-4}

fail() {
  echo "model $name: FAIL, $1"
  exit 1
}

command -v rumur > /dev/null 2>&1 || fail "rumur is not installed"
test -s "$model" || fail "$model is missing"
mkdir -p "$out"

rumur --deadlock-detection stuck --threads "$threads" --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 \
  || { tail -5 "$out/$name.rumur.log"; fail "rumur could not translate the model"; }
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 \
  || { tail -5 "$out/$name.cc.log"; fail "the verifier did not compile"; }

start=$(date +%s)
timeout "$timeout_s" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
log=$out/$name.log

[ $status -eq 124 ] && fail "time-out after $timeout_s s"
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)
[ -n "$states" ] || { tail -5 "$log"; fail "no state count in the verifier's report (exit $status)"; }
error=$(grep -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
[ -n "$error" ] || error=$(grep -m 1 -e 'liveness property .* violated' -e 'deadlock' "$log" | sed 's/^[[:space:]]*//')

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model $name: pass, $states, $seconds s"
    exit 0
  fi
  fail "${error:-exit $status}, $states, $seconds s (trace in $log)"
fi

if [ $status -ne 0 ] && printf '%s\n' "$error" | grep -q -F -- "$expected"; then
  echo "model $name: fails as expected, $error, $states, $seconds s"
  exit 0
fi
fail "expected '$expected', got '${error:-no error}' (exit $status, $seconds s)"
