#!/bin/sh
# ============================================================================
# timing.sh
# Buffered mapping and setup check of the chroma path
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cells="${CHROMA_BUILD:-$root/build/chroma}/cells"
out="${CHROMA_BUILD:-$root/build/chroma}/timing"
top=${1:-ienc_chroma_path}
mkdir -p "$out"
cd "$root"

# the area run unpacks the libraries
if [ ! -f "$cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" ]; then
  echo "missing liberty in $cells, run cells.sh first"
  exit 1
fi
liberty=$(for lib in "$cells"/asap7sc7p5t_*.lib; do printf -- '-liberty %s ' "$lib"; done)

sources=$(echo rtl/ienc_s1_pkg.sv rtl/ienc_pred_chroma.sv rtl/ienc_chroma_path.sv)

cat > "$out/$top.ys" <<YOSYS
read_liberty -lib $cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_slang $sources --top $top --ignore-assertions
hierarchy -top $top
synth -flatten -top $top
dfflibmap $liberty
abc -D 943 -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" $liberty
opt_clean -purge
stat $liberty
write_verilog -noattr $out/$top.v
YOSYS
yosys -q -l "$out/$top.synth.log" "$out/$top.ys" > /dev/null

CELLS_DIR="$cells" TIMING_NETLIST="$out/$top.v" TIMING_TOP="$top" \
  sta -no_init -exit "$root/tests/unit/chroma/timing.tcl" > "$out/$top.sta.log" 2>&1
grep -E "^wns|^tns" "$out/$top.sta.log"
if ! grep -q "^wns" "$out/$top.sta.log"; then
  echo "no timing result"
  exit 1
fi

# setup met at the ports, and at most about 650 ps of logic between flops
# before placement
arrival=$(awk '/data arrival time/ {print $1; exit}' "$out/$top.sta.log")
if [ -z "$arrival" ]; then
  echo "no register path in the report"
  exit 1
fi
echo "register to register arrival $arrival ps, limit 650 ps"
wns=$(awk '/^wns/ {print $3}' "$out/$top.sta.log")
status=0
awk -v value="$wns" 'BEGIN {exit !(value >= 0)}' || status=1
awk -v value="$arrival" 'BEGIN {exit !(value <= 650)}' || status=1
exit $status
