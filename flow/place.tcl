# ============================================================================
# place.tcl
# Detailed placement and setup repair at SS and FF
# ============================================================================
set flow_corners {ss ff}
source flow/setup.tcl
source flow/margins.tcl

read_db $build_dir/4_gplace.odb
read_sdc constraints/ienc_flow.sdc
flow_dont_use
flow_parasitics

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold waits for the clock tree, since clocks are still ideal here. A first
# pass of a netlist that misses the clock by far skips setup repair
# (FLOW_SETUP_REPAIR 0), which would rebuffer thousands of paths for hours.
estimate_parasitics -placement
if {$::env(FLOW_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin [expr {max(0.0, $stage_margin(place))}] -max_utilization 70
}

detailed_placement
check_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
flow_timing_report 5_place
flow_check_constraints 5_place

write_db $build_dir/5_place.odb
