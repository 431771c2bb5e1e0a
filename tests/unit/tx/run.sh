#!/bin/bash
# unit bench of the transmit path; exits non-zero on any failed check
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${TX_UNIT_BUILD:-$root/build/tx_path/unit}
seeds=${SEEDS:-1 2 3 4}
rtl=${TX_RTL_DIR:-$root/rtl}

scrambler=$rtl/scrambler.sv
if [ ! -f "$scrambler" ]; then
  scrambler=$root/build/tx_path/scrambler.sv
fi
if [ ! -f "$scrambler" ]; then
  echo "run.sh: no scrambler.sv in rtl/ or build/tx_path/" >&2
  exit 1
fi

mkdir -p "$build"
verilator --binary --timing -j 4 --build-jobs 4 ${TX_VERILATOR_FLAGS:-} -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1fs --top-module tx_path_tb --Mdir "$build" -o tx_path_tb \
  "$root/tests/unit/tx/lint.vlt" \
  "$rtl/d2d_pkg.sv" \
  "$root/models/fakeram7_64x256.sv" \
  "$root/tests/unit/tx/ICGx1_ASAP7_75t_R.sv" \
  "$rtl/clock_gate.sv" \
  "$rtl/sync_cell.sv" \
  "$rtl/sram_64x256.sv" \
  "$scrambler" \
  "$rtl/crc32_flit.sv" \
  "$rtl/egress_queue.sv" \
  "$rtl/tx_scheduler.sv" \
  "$rtl/tx_fifo.sv" \
  "$rtl/tx_output.sv" \
  "$rtl/tx_path.sv" \
  "$root/tests/unit/tx/tx_path_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  echo "seed $seed"
  status=0
  "$build/tx_path_tb" +seed="$seed" "$@" > "$build/run_$seed.log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL|FIGURE|ERROR)|passed, ' "$build/run_$seed.log" || true
  if [ "$status" -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$' "$build/run_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "seeds: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
