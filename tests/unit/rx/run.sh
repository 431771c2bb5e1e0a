#!/bin/sh
# unit bench of the receive lanes and deskew; exits non-zero on any failure
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${RX_UNIT_BUILD:-$root/build/rx/unit}
mkdir -p "$build"

verilator --binary --timing -j 4 --assert --timescale 1ps/1fs --no-sched-zero-delay \
  --x-assign unique --x-initial unique \
  --top-module rx_path_tb --Mdir "$build/obj" -o rx_path_tb \
  "$here/lint.vlt" \
  "$root/rtl/d2d_pkg.sv" \
  "$root/rtl/sync_cell.sv" \
  "$root/rtl/clock_gate.sv" \
  "$here/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/scrambler.sv" \
  "$root/rtl/descrambler.sv" \
  "$root/rtl/lane_buffer.sv" \
  "$root/rtl/rx_lane.sv" \
  "$root/rtl/deskew.sv" \
  "$root/rtl/rx_path.sv" \
  "$here/rx_path_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL build"
  exit 1
}

status=0
for run in "1 100" "2 -100"; do
  set -- $run
  echo "RUN seed $1 ppm $2"
  if ! "$build/obj/rx_path_tb" +seed=$1 +ppm=$2 +verilator+seed+$1 +verilator+rand+reset+2; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FAIL"
else
  echo "PASS all runs"
fi
exit $status
