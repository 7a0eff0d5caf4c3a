#!/bin/sh
# ============================================================================
# cells.sh
# Cell count of the luma 8x8 path at ASAP7 LVT SS
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${LUMA8X8_OUT:-$root/build/luma8x8}/cells"
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"
cd "$root"

# liberty, unpacked once
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
            SEQ_LVT_SS_nldm_220123 SIMPLE_LVT_SS_nldm_211120; do
  lib=$out/asap7sc7p5t_$name.lib
  if [ ! -f "$lib" ]; then
    if [ -f "$nldm/asap7sc7p5t_$name.lib.gz" ]; then
      gzip -dc "$nldm/asap7sc7p5t_$name.lib.gz" > "$lib"
    else
      cp "$nldm/asap7sc7p5t_$name.lib" "$lib"
    fi
  fi
done
liberty=$(for lib in "$out"/asap7sc7p5t_*.lib; do printf -- '-liberty %s ' "$lib"; done)

sources="rtl/ienc_s1_pkg.sv rtl/ienc_clock_gate.sv rtl/ienc_pred8x8_filter.sv rtl/ienc_pred8x8.sv rtl/ienc_mode_cost.sv \
  rtl/ienc_fwd8x8.sv rtl/ienc_s1_luma8x8_quant.sv rtl/ienc_s1_luma8x8_inverse.sv rtl/ienc_luma8x8_path.sv"

modules=${*:-"ienc_s1_luma8x8_quant ienc_s1_luma8x8_inverse ienc_luma8x8_path"}

# one synthesis a module, each with its submodules flattened
for module in $modules; do
  cat > "$out/$module.ys" <<YOSYS
read_liberty -lib $out/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_slang $sources --top $module --ignore-assertions
hierarchy -top $module
synth -flatten -top $module
dfflibmap $liberty
abc -D 943 $liberty
opt_clean
stat $liberty
write_verilog -noattr $out/$module.v
YOSYS
  yosys -q -l "$out/$module.log" "$out/$module.ys" > /dev/null
done

printf '%-28s %8s %8s\n' module cells flops
for module in $modules; do
  cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$out/$module.log" | tail -1 | awk '{print $1}')
  flops=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +DFF' "$out/$module.log" | awk '{sum += $1} END {print sum + 0}')
  printf '%-28s %8s %8s\n' "$module" "$cells" "$flops"
done
