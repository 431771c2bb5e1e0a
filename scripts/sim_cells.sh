#!/usr/bin/env bash
# cell models for gate-level simulation, written into a build folder: the
# kit's RVT models as they are, LVT and SLVT copies renamed from them, and
# empty modules for the physical cells
set -euo pipefail
kit="$1"
out="$2"
mkdir -p "$out"
list="$out/cells.f.new"
: > "$list"

models=(INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101)
for model in "${models[@]}"; do
  file="$kit/asap7sc7p5t_${model}.v"
  if [ ! -s "$file" ]; then
    echo "sim cells: $file is missing"
    exit 1
  fi
  echo "$file" >> "$list"
done

# the sequential primitives are defined once, in the RVT file
for threshold in L SL; do
  for model in "${models[@]}"; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" \
      "$kit/asap7sc7p5t_${model}.v" > "$out/${model/RVT/$threshold}.v"
    echo "$(realpath "$out/${model/RVT/$threshold}.v")" >> "$list"
  done
done

physical="$out/physical.v"
: > "$physical"
for threshold in R L SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_${threshold}; endmodule" >> "$physical"
  done
done
echo "$(realpath "$physical")" >> "$list"
mv "$list" "$out/cells.f"
