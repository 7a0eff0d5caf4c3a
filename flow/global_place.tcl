# ============================================================================
# global_place.tcl
# Global placement, scan stitching and legalization
# ============================================================================
source flow/setup.tcl

read_db $build_dir/3_pdn.odb
read_sdc constraints/ienc_flow.sdc
flow_dont_use
flow_parasitics

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------
# Density is the cell share of the area left beside the macros, plus 0.15 so
# that repair and the clock tree have room.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set free_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.90, max(0.45, $cell_area / $free_area + 0.15))}]
puts [format "global_place: cell share %.3f of the free area, density %.3f" [expr {$cell_area / $free_area}] $density]

# ----------------------------------------------------------------------------
# Placement and pins
# ----------------------------------------------------------------------------
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
# Timing-driven placement rebuffers every failing path, which takes over an
# hour while stage 1 misses the clock by nanoseconds. CI places by wirelength
# only (FLOW_TIMING_DRIVEN 0), since it judges constraints, macros and supplies.
if {$::env(FLOW_TIMING_DRIVEN)} {
  global_placement -timing_driven -skip_initial_place -density $density
} else {
  global_placement -skip_initial_place -density $density
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set ::env(SCAN_CHAINS) $build_dir/scan_chains.json
source scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
flow_timing_report 4_gplace
flow_check_constraints 4_gplace

write_db $build_dir/4_gplace.odb
