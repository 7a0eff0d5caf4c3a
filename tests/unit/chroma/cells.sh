#!/bin/sh
# ============================================================================
# cells.sh
# Cell count of the chroma path at ASAP7 LVT SS
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${CHROMA_BUILD:-$root/build/chroma}/cells"
list="${KIT_DIR:-$root/build/kit}/libs_ss_lvt.txt"
mkdir -p "$out"
cd "$root"

if [ ! -f "$list" ]; then
  echo "missing $list, run the kit set-up first"
  exit 1
fi

# liberty, unpacked once
liberty=""
for path in $(cat "$list"); do
  name=$(basename "$path" .gz)
  if [ ! -f "$out/$name" ]; then
    case "$path" in
      *.gz) gzip -dc "$path" > "$out/$name" ;;
      *)    cp "$path" "$out/$name" ;;
    esac
  fi
  liberty="$liberty -liberty $out/$name"
done
sequential=$(ls "$out"/*SEQ*.lib)

sources="rtl/ienc_s1_pkg.sv rtl/ienc_pred_chroma.sv rtl/ienc_clock_gate.sv \
   $(ls rtl/ienc_s1_chroma_*.sv 2>/dev/null || true)
  rtl/ienc_chroma_path.sv"
sources=$(echo $sources)

modules=${*:-"ienc_chroma_path ienc_pred_chroma"}

# one synthesis a module, each with its submodules flattened
for module in $modules; do
  cat > "$out/$module.ys" <<YOSYS
read_liberty -lib $sequential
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

status=0
printf '%-28s %8s %8s %10s\n' module cells flops area_um2
for module in $modules; do
  cells=$(grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$' "$out/$module.log" | tail -1 | awk '{print $1}')
  area=$(grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$' "$out/$module.log" | tail -1 | awk '{print $2}')
  flops=$(grep -E '^ +[0-9]+ +[0-9.E+-]+ +(DFF|SDF|DHL|DLL)' "$out/$module.log" | awk '{sum += $1} END {print sum + 0}')
  printf '%-28s %8s %8s %10s\n' "$module" "$cells" "$flops" "$area"
  if [ -z "$cells" ]; then
    echo "no cell count for $module"
    status=1
  elif [ "$module" = ienc_chroma_path ] && [ "$cells" -gt 15000 ]; then
    echo "ienc_chroma_path is over its budget of 15000 cells"
    status=1
  fi
done
exit $status
