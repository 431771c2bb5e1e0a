#!/bin/sh
# unit bench of the decoder, link control, read table and response mux;
# exits non-zero on any failure
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LINK_UNIT_BUILD:-$root/build/link/unit}
mkdir -p "$build"

verilator -Wno-SPECIFYIGN --binary --timing -j 4 --assert --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  --top-module tb_link --Mdir "$build/obj" -o tb_link \
  "$root/rtl/d2d_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$here/ICGx1_ASAP7_75t_R.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$root/rtl/crc32_flit.sv" \
  "$root/rtl/rx_decode.sv" \
  "$root/rtl/read_table.sv" \
  "$root/rtl/link_ctrl.sv" \
  "$root/rtl/rsp_mux.sv" \
  "$here/tb_link.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL build"
  exit 1
}

status=0
for seed in 1 2 3; do
  echo "RUN seed $seed"
  if ! "$build/obj/tb_link" +verilator+seed+$seed +verilator+rand+reset+2; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "FAIL"
else
  echo "PASS all runs"
fi
exit $status
