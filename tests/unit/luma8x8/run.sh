#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the luma 8x8 path test
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${LUMA8X8_OUT:-$root/build/luma8x8}"
mkdir -p "$out"
cd "$out"

python3 "$root/tests/unit/luma8x8/gen_vectors.py" --out cases.hex --random 64 --pictures 64
cases=$(head -1 cases.hex | awk '{print $2}')

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-WIDTH \
  --top-module luma8x8_tb -Mdir obj_luma8x8 \
  "$root/rtl/ienc_s1_pkg.sv" "$root/rtl/ienc_clock_gate.sv" "$root/tests/unit/stage1/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/ienc_pred8x8_filter.sv" "$root/rtl/ienc_pred8x8.sv" \
  "$root/rtl/ienc_mode_cost.sv" "$root/rtl/ienc_fwd8x8.sv" "$root/rtl/ienc_s1_luma8x8_quant.sv" \
  "$root/rtl/ienc_s1_luma8x8_inverse.sv" "$root/rtl/ienc_luma8x8_path.sv" \
  "$root/tests/unit/luma8x8/luma8x8_tb.sv" > build.log 2>&1

# every input bank grant rate must pass
for grant in 100 60 25; do
  ./obj_luma8x8/Vluma8x8_tb +vectors=cases.hex +cases="$cases" +grant=$grant +seed=$grant > run_$grant.log
  grep "FIGURE\|cases\|BENCH" run_$grant.log
  grep -q "^BENCH PASS" run_$grant.log
done

# a corrupted input sample must be caught
./obj_luma8x8/Vluma8x8_tb +vectors=cases.hex +cases=4 +corrupt=2 > run_corrupt.log || true
grep "BENCH" run_corrupt.log
if grep -q "^BENCH PASS" run_corrupt.log; then
  echo "the corrupted case passed"
  exit 1
fi
echo "corrupted case caught"
