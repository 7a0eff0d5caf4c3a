# ============================================================================
# global_route.tcl
# Global routing on M2 to M7 and repair on its parasitics
# ============================================================================
set flow_corners {ss ff}
source flow/setup.tcl
source flow/margins.tcl

read_db $build_dir/6_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ienc_flow.sdc
flow_dont_use
flow_parasitics
flow_routing_layers

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
set congestion $report_dir/6_2_grt_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  write_db $build_dir/6_2_grt_failed.odb
  error "global_route: $message (markers in $congestion, database in 6_2_grt_failed.odb)"
}
flow_timing_report 6_2_grt_before_repair global_routing

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
global_route -start_incremental
estimate_parasitics -global_routing
# Detailed routing adds detours, so slew and load are repaired with margin
# (run 12 left 401 pins over the slew limit at SS without it).
repair_design -slew_margin 20 -cap_margin 10
# A first pass (FLOW_SETUP_REPAIR 0) repairs hold once, after the tree: at
# global route the full design's hold repair ran over half an hour on the
# 2,100 endpoints that the tree's repair had left.
if {$::env(FLOW_SETUP_REPAIR) == 1} {
  repair_timing -setup_margin [expr {max(0.0, $stage_margin(grt))}] -hold_margin $hold_margin -max_utilization 75
} elseif {$::env(FLOW_SETUP_REPAIR) == 2} {
  repair_timing -setup -repair_tns 0 -max_iterations $flow_bounded_moves(grt) -max_utilization 75
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_grt_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so the
# check is kept as a guard and repair has nothing to act on.
if {[check_antennas -report_file $report_dir/6_2_grt_antennas.txt]} {
  error "global_route: antenna violations, see $report_dir/6_2_grt_antennas.txt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
clock_report 6_2_grt
flow_timing_report 6_2_grt global_routing
flow_check_constraints 6_2_grt
report_wire_length -global_route -summary -file $report_dir/6_2_grt_wire_length.txt

write_db $build_dir/6_2_grt.odb
