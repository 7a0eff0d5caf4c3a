#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the stage 1 unit tests
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/stage1"
out="${STAGE1_OUT:-$root/build/stage1}"
jobs="${JOBS:-2}"
mkdir -p "$out"
cd "$out"

rtl="$root/rtl"
common="$rtl/ienc_pkg.sv $rtl/ienc_s1_pkg.sv $rtl/ienc_s1_pred4x4.sv $rtl/ienc_mode_cost.sv
        $rtl/ienc_clock_gate.sv $here/ICGx1_ASAP7_75t_L.sv $rtl/ienc_luma4x4_path.sv"
stage="$common $rtl/ienc_pred_chroma.sv $rtl/ienc_chroma_path.sv
       $rtl/ienc_cavlc_block_bits.sv $rtl/ienc_cavlc_analysis.sv $rtl/ienc_cavlc_coeff_token.sv
       $rtl/ienc_cavlc_level.sv $rtl/ienc_cavlc_total_zeros.sv $rtl/ienc_cavlc_run_before.sv
       $rtl/ienc_pred8x8.sv $rtl/ienc_pred8x8_filter.sv $rtl/ienc_fwd8x8.sv $rtl/ienc_s1_luma8x8_quant.sv
       $rtl/ienc_s1_luma8x8_inverse.sv $rtl/ienc_luma8x8_path.sv
       $rtl/ienc_sram_256x64.sv $rtl/ienc_mode_decision.sv $here/fakeram_256x64.sv"
passed=0
failed=0

# ----------------------------------------------------------------------------
# 4x4 loop alone
# ----------------------------------------------------------------------------
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH --assert \
  --top-module luma4x4_tb -Mdir obj_luma \
  $common $here/luma4x4_tb.sv > luma4x4_build.log 2>&1
for seed in 1 2 3; do
  ./obj_luma/Vluma4x4_tb +seed=$seed > luma4x4_$seed.log || true
  grep "FIGURE\|BENCH" luma4x4_$seed.log || true
  if grep -q "^BENCH PASS" luma4x4_$seed.log && python3 "$here/check_luma4x4.py" luma4x4_$seed.log; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# ----------------------------------------------------------------------------
# Input bank pair with a kept bank
# ----------------------------------------------------------------------------
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH --assert \
  --top-module pingpong_tb -Mdir obj_pingpong \
  $rtl/ienc_sram_128x64.sv $root/tb/models/fakeram7_128x64.sv $rtl/ienc_pingpong.sv \
  $here/pingpong_tb.sv > pingpong_build.log 2>&1
./obj_pingpong/Vpingpong_tb > pingpong.log || true
grep "BENCH\|^words" pingpong.log || true
if grep -q "^BENCH PASS" pingpong.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Stage 1 plumbing and throughput
# ----------------------------------------------------------------------------
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH --assert \
  --top-module mode_decision_tb -Mdir obj_md \
  $stage $here/mode_decision_tb.sv > mode_decision_build.log 2>&1
./obj_md/Vmode_decision_tb > mode_decision.log || true
grep "^mb \|FIGURE\|BENCH" mode_decision.log || true
if grep -q "^BENCH PASS" mode_decision.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Stage 1 against the reference model
# ----------------------------------------------------------------------------
python3 "$here/model_vectors.py" model_vectors.hex > model_vectors.log
cat model_vectors.log
count=$(sed -n 's/^macroblocks //p' model_vectors.log)
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH --assert \
  --top-module model_tb -Mdir obj_model \
  $stage $here/model_tb.sv > model_build.log 2>&1
./obj_model/Vmodel_tb +vectors=model_vectors.hex +count=$count +trace > model.log || true
grep "^mb \|FIGURE\|BENCH\|^macroblocks" model.log || true
if grep -q "^BENCH PASS" model.log && ! grep -q "BENCH FAIL" model.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# I_PCM edges sent to the 4x4 path early, then the 8x8 path wins
./obj_model/Vmodel_tb +vectors=model_vectors.hex +count=$count +misfire > model_misfire.log || true
grep "FIGURE\|BENCH\|^early" model_misfire.log || true
if grep -q "^BENCH PASS" model_misfire.log && ! grep -q "BENCH FAIL" model_misfire.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
