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
# Hold waits for the clock tree, since clocks are still ideal here. A netlist
# that misses the clock by far gets no full repair, which would rebuffer
# thousands of paths for hours. FLOW_SETUP_REPAIR 2 works on the worst path
# alone for a fixed number of moves, which took the placed clk WNS from -866
# to -338 ps in 300 moves and three minutes; 0 skips repair.
estimate_parasitics -placement
if {$::env(FLOW_SETUP_REPAIR) == 1} {
  repair_timing -setup -setup_margin [expr {max(0.0, $stage_margin(place))}] -max_utilization 70
} elseif {$::env(FLOW_SETUP_REPAIR) == 2} {
  repair_timing -setup -repair_tns 0 -max_iterations $flow_bounded_moves(place) -max_utilization 70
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
