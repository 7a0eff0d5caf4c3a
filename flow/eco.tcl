# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database
# ============================================================================
set flow_corners {ss ff}
source flow/setup.tcl

read_db $build_dir/6_3_route.odb
set ::clock_tree_built 1
read_sdc constraints/ienc_flow.sdc
flow_dont_use
flow_parasitics
flow_routing_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Violations on extracted parasitics
# ----------------------------------------------------------------------------
flow_extract $build_dir/6_4_eco_before.spef
flow_timing_report 6_4_eco_before extracted

proc worst_slack {delay} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

set setup_before [worst_slack max]
set hold_before  [worst_slack min]
# The fanout count is left out, because neither the kit nor the SDC sets a
# fanout limit and the count crashes without one.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $setup_before $hold_before $electrical]

if {$setup_before >= 0.0 && $hold_before >= 0.0 && $electrical == 0} {
  puts "eco: nothing to mend, the routed database passes unchanged"
  write_db $build_dir/6_4_eco.odb
  exit
}

# A pass without full setup repair misses by far more than an ECO can mend on
# a routed database, so it passes the database on unchanged.
if {$::env(FLOW_SETUP_REPAIR) != 1} {
  puts "eco: pass with FLOW_SETUP_REPAIR $::env(FLOW_SETUP_REPAIR), the routed database passes unchanged"
  write_db $build_dir/6_4_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every placed cell is locked, so that only the cells that repair adds or
# resizes move in legalization. Routing over the old wires on incremental
# guides gave over a million markers in the router's first pass, so every
# signal wire is removed and the block is routed again on the new guides.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin 0 -max_utilization 80

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_4_eco_congestion.rpt

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $rerouted nets to route again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set drc_report $report_dir/6_4_eco_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -verbose 1

set markers [flow_drc_count $drc_report]
write_db $build_dir/6_4_eco.odb
if {$markers} {
  error "eco: $markers DRC markers after routing, see $drc_report"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
flow_extract $build_dir/6_4_eco.spef
clock_report 6_4_eco
flow_timing_report 6_4_eco extracted
