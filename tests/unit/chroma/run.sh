#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the chroma path test
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/chroma"
out="${CHROMA_BUILD:-$root/build/chroma}/unit"
mkdir -p "$out"
cd "$out"

python3 "$here/chroma_vectors.py" chroma_vectors.hex > vectors.log
count=$(sed -n 's/^macroblocks //p' vectors.log)
echo "macroblocks $count"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-WIDTH \
  --top-module chroma_tb -Mdir obj_chroma \
  "$root/rtl/ienc_s1_pkg.sv" "$root/rtl/ienc_pred_chroma.sv" \
  "$root/rtl/ienc_chroma_path.sv" "$here/chroma_tb.sv" > build.log 2>&1

# input bank grant and counter ready rates, with the delivery deadline at
# full grant
for rates in "100 100 360" "50 60 0" "20 30 0"; do
  set -- $rates
  ./obj_chroma/Vchroma_tb +vectors=chroma_vectors.hex +count="$count" +grant=$1 +ready=$2 +seed=$1 \
    +deadline=$3 > run_$1.log 2>&1
  echo "grant $1% ready $2%: $(grep "FIGURE\|BENCH" run_$1.log | tr '\n' ' ')"
  grep -q "^BENCH PASS" run_$1.log
  ! grep -q "Assertion failed" run_$1.log
done

# a corrupted input sample must be caught
./obj_chroma/Vchroma_tb +vectors=chroma_vectors.hex +count=12 +corrupt=3 > run_corrupt.log 2>&1 || true
if grep -q "^BENCH PASS" run_corrupt.log; then
  echo "the corrupted case passed"
  exit 1
fi
echo "corrupted case caught: $(grep -c "BENCH FAIL mb" run_corrupt.log) mismatches"

# plane parameters against the formula, including the steepest planes
verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module plane_tb -Mdir obj_plane \
  "$root/rtl/ienc_pred_chroma.sv" "$here/plane_tb.sv" > plane_build.log 2>&1
./obj_plane/Vplane_tb +count=100000 > plane.log 2>&1
echo "plane parameters: $(grep "^sets\|BENCH" plane.log | tr '\n' ' ')"
grep -q "^BENCH PASS" plane.log
