#!/usr/bin/env bash
# ============================================================================
# timing.sh
# Buffered mapping and setup check of the CAVLC coder
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/backend}
lib=$build/synth/lib
out=$build/timing
top=ienc_cavlc
mkdir -p "$out"

# synth_cells.sh unpacks the SS LVT libraries
if [[ ! -f $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib ]]; then
  echo "missing liberty in $lib, run synth_cells.sh first"
  exit 1
fi
liberty=$(for file in "$lib"/asap7sc7p5t_*.lib; do printf -- '-liberty %s ' "$file"; done)

sources="rtl/ienc_pkg.sv rtl/ienc_cavlc_level.sv rtl/ienc_cavlc_run_before.sv
         rtl/ienc_cavlc_total_zeros.sv rtl/ienc_cavlc_coeff_token.sv rtl/ienc_cavlc_exp_golomb.sv
         rtl/ienc_cavlc_accumulator.sv rtl/ienc_cavlc_reader.sv rtl/ienc_cavlc_block_coder.sv
         rtl/ienc_cavlc.sv"

cat > "$out/$top.ys" <<YOSYS
read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_slang $(echo $sources) --top $top --ignore-assertions
hierarchy -top $top
synth -flatten -top $top

# flops keep their RTL names for the reports
splitnets
rename -wire t:\$_*DFF*
dfflibmap $liberty
abc -D 943 -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" $liberty
opt_clean -purge
stat $liberty
write_verilog -noattr $out/$top.v
YOSYS
yosys -q -l "$out/$top.synth.log" "$out/$top.ys" > /dev/null

LIBERTY_DIR="$lib" TIMING_NETLIST="$out/$top.v" TIMING_TOP="$top" \
  sta -no_init -exit tests/unit/backend/timing.tcl > "$out/$top.sta.log" 2>&1

# The worst flop-to-flop path must stay within about 650 ps of logic, which
# leaves room for placement and wiring in the 943 ps cycle.
limit_ps=${LOGIC_LIMIT_PS:-650}
grep -E "^(wns|tns)" "$out/$top.sta.log" || true
internal=$(awk '/^worst_internal_path/ {found = 1} found && /\((MET|VIOLATED)\)$/ {print $4; exit}' \
  "$out/$top.sta.log")
if [[ -z $internal ]]; then
  echo "no timing result"
  exit 1
fi
if awk -v path="$internal" -v limit="$limit_ps" 'BEGIN {exit !(path > limit)}'; then
  echo "FAIL flop-to-flop path $internal ps over $limit_ps ps"
  exit 1
fi
echo "PASS flop-to-flop path $internal ps within $limit_ps ps"
