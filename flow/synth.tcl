# ============================================================================
# synth.tcl
# Flat Yosys synthesis of ienc for ASAP7
# ============================================================================
yosys -import
package require json

set design_json $::env(DESIGN_JSON)
set build_dir   $::env(FLOW_BUILD)
set report_dir  $build_dir/reports
file mkdir $report_dir
source $::env(KIT_DIR)/kit.tcl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set lvt_libs $kit_libs(ss,lvt)
set liberty_args {}
foreach lib [concat $lvt_libs $kit_macro_libs] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $kit_dont_use {
  lappend dont_use_args -dont_use $cell
}

foreach lib [concat $lvt_libs $kit_macro_libs] {
  read_liberty -lib -overwrite $lib
}

set include_args {}
foreach directory [dict get $design inc] {
  lappend include_args -I$directory
}
read_slang --top $top --ignore-assertions {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# -noabc keeps Yosys's own fine mapping out, so that the single ABC run below
# maps the adders for delay. The platform adder map is left out on purpose,
# because its FAx1 and HAxp5 chains were the slowest form at this size.
synth -flatten -top $top -noabc
opt -purge

# flops keep their RTL names for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty [lsearch -inline -glob $lvt_libs *SEQ*] {*}$dont_use_args
opt

setundef -zero
abc -D 943 -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf $kit_hold_buffer A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$liberty_args

# DFFHQx4 has no scan twin, so the scan swap can't take it. The reset
# synchronizers instantiate it on purpose to stay out of the chains.
select -assert-none t:DFFHQx4* n:*_reset_sync.u_stage_* %d n:*_reset_sync.g_copies.u_stage_* %d

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
