# ============================================================================
# detail_route.tcl
# Detailed routing and routed timing
# ============================================================================
set flow_corners {ss ff}
source flow/setup.tcl

read_db $build_dir/6_2_grt.odb
set ::clock_tree_built 1
read_sdc constraints/ienc_flow.sdc
flow_dont_use
flow_parasitics
flow_routing_layers

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# A first pass may cap the router's iterations (FLOW_ROUTE_ITERATIONS) and
# go on to the final database with markers left (FLOW_ROUTE_MARKERS 1), so
# that a netlist far from closure still reaches extraction and sign-off.
set route_iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 64}]
set markers_allowed  [expr {[info exists ::env(FLOW_ROUTE_MARKERS)] ? $::env(FLOW_ROUTE_MARKERS) : 0}]

set drc_report $report_dir/6_3_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 10 \
  -droute_end_iter $route_iterations \
  -verbose 1

if {[check_antennas -report_file $report_dir/6_3_route_antennas.txt]} {
  error "detail_route: antenna violations, see $report_dir/6_3_route_antennas.txt"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set markers [flow_drc_count $drc_report]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "detail_route: $markers DRC markers, $unrouted unrouted nets"

# The database is written before extraction, which drops the router's patches.
write_db $build_dir/6_3_route.odb
if {$unrouted || ($markers && !$markers_allowed)} {
  error "detail_route: $markers DRC markers and $unrouted unrouted nets, see $drc_report"
} elseif {$markers} {
  puts "detail_route: WARNING $markers DRC markers left by a capped first pass"
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
flow_extract $build_dir/6_3_route.spef
clock_report 6_3_route
flow_timing_report 6_3_route extracted
report_wire_length -detailed_route -summary -file $report_dir/6_3_route_wire_length.txt
