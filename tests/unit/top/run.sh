#!/bin/sh
# unit benches of the top: write counters and fences, the whole top over
# stand-ins of the partitions, and the request port in core reset; exits
# non-zero on any failure
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${TOP_UNIT_BUILD:-$root/build/top/unit}
mkdir -p "$build"

common="-Wno-SPECIFYIGN --binary --timing -j 4 --assert --timescale 1ns/1ps --x-assign unique --x-initial unique"

verilator $common --top-module counter_fence_tb --Mdir "$build/counter" -o counter_fence_tb \
  "$here/lint.vlt" \
  "$root/rtl/d2d_pkg.sv" \
  "$root/models/fakeregfile_64x64.sv" \
  "$here/ICGx1_ASAP7_75t_R.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/top_gated_register.sv" \
  "$root/rtl/top_data_register.sv" \
  "$root/rtl/sram_64x64_2p.sv" \
  "$root/rtl/counter_link.sv" \
  "$root/rtl/fence_unit.sv" \
  "$root/rtl/counter_bank.sv" \
  "$here/counter_fence_tb.sv" > "$build/counter_build.log" 2>&1 || {
  cat "$build/counter_build.log"
  echo "FAIL build counter_fence_tb"
  exit 1
}

verilator $common --top-module top_smoke_tb --Mdir "$build/smoke" -o top_smoke_tb \
  "$here/lint.vlt" \
  "$root/rtl/d2d_pkg.sv" \
  "$root/models/fakeregfile_64x64.sv" \
  "$here/ICGx1_ASAP7_75t_R.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$here/d2d_link_model.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/clock_mux.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/sync_cell.sv" \
  "$root/rtl/sram_64x64_2p.sv" \
  "$root/rtl/top_pipe.sv" \
  "$root/rtl/top_gated_register.sv" \
  "$root/rtl/top_data_register.sv" \
  "$root/rtl/top_link_stage.sv" \
  "$root/rtl/request_port.sv" \
  "$root/rtl/request_issue.sv" \
  "$root/rtl/egress_bus_credits.sv" \
  "$root/rtl/egress_bus_side.sv" \
  "$root/rtl/response_link_buffer.sv" \
  "$root/rtl/response_error_queue.sv" \
  "$root/rtl/response_merge.sv" \
  "$root/rtl/counter_link.sv" \
  "$root/rtl/fence_unit.sv" \
  "$root/rtl/counter_bank.sv" \
  "$root/rtl/cfg_port.sv" \
  "$root/rtl/cfg_registers.sv" \
  "$root/rtl/celle_d2d.sv" \
  "$here/top_smoke_tb.sv" > "$build/smoke_build.log" 2>&1 || {
  cat "$build/smoke_build.log"
  echo "FAIL build top_smoke_tb"
  exit 1
}

verilator $common --top-module top_reset_tb --Mdir "$build/reset" -o top_reset_tb \
  "$here/lint.vlt" \
  "$root/rtl/d2d_pkg.sv" \
  "$root/models/fakeregfile_64x64.sv" \
  "$here/ICGx1_ASAP7_75t_R.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$here/d2d_link_model.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/clock_mux.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/sync_cell.sv" \
  "$root/rtl/sram_64x64_2p.sv" \
  "$root/rtl/top_pipe.sv" \
  "$root/rtl/top_gated_register.sv" \
  "$root/rtl/top_data_register.sv" \
  "$root/rtl/top_link_stage.sv" \
  "$root/rtl/request_port.sv" \
  "$root/rtl/request_issue.sv" \
  "$root/rtl/egress_bus_credits.sv" \
  "$root/rtl/egress_bus_side.sv" \
  "$root/rtl/response_link_buffer.sv" \
  "$root/rtl/response_error_queue.sv" \
  "$root/rtl/response_merge.sv" \
  "$root/rtl/counter_link.sv" \
  "$root/rtl/fence_unit.sv" \
  "$root/rtl/counter_bank.sv" \
  "$root/rtl/cfg_port.sv" \
  "$root/rtl/cfg_registers.sv" \
  "$root/rtl/celle_d2d.sv" \
  "$here/top_reset_tb.sv" > "$build/reset_build.log" 2>&1 || {
  cat "$build/reset_build.log"
  echo "FAIL build top_reset_tb"
  exit 1
}

status=0
run() {
  log=$1
  shift
  "$@" > "$log" 2>&1 || status=1
  grep -v '^- ' "$log"
  if ! grep -q '^[0-9]* passed, 0 failed$' "$log"; then
    status=1
  fi
}

for seed in 1 2 3; do
  echo "RUN counter_fence_tb seed $seed"
  run "$build/counter_seed$seed.log" "$build/counter/counter_fence_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2
done
for seed in 1 2; do
  echo "RUN top_smoke_tb seed $seed"
  run "$build/smoke_seed$seed.log" "$build/smoke/top_smoke_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2
done
# core reset from a random start state: no request is taken while it is low
for seed in 1 2 3 4 5 6 7 8; do
  echo "RUN top_reset_tb seed $seed"
  run "$build/reset_seed$seed.log" "$build/reset/top_reset_tb" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2
done

if [ $status -ne 0 ]; then
  echo "FAIL"
else
  echo "PASS all runs"
fi
exit $status
