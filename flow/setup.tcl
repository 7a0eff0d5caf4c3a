# ============================================================================
# setup.tcl
# Libraries, corners and parasitics for every OpenROAD stage
# ============================================================================
set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
source $::env(KIT_DIR)/kit.tcl

set_thread_count $::env(FLOW_THREADS)

# moves of the bounded setup repair (FLOW_SETUP_REPAIR 2) at each stage
set flow_bounded_moves(place) 1500
set flow_bounded_moves(grt)   300

# the kit's Liberty puts timing groups on output pins, which is harmless
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach flavor {lvt rvt slvt} {
  read_lef $kit_cell_lef($flavor)
}
foreach lef $kit_macro_lefs {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Synthesis and the resizer work in LVT. RVT is loaded for the port driver
# and SLVT for later recovery, both barred here, so that the SLVT share starts
# at zero and stays under its 32% limit.
if {![info exists flow_corners]} {
  set flow_corners ss
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach flavor {lvt rvt slvt} {
    foreach lib $kit_libs($corner,$flavor) {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $kit_macro_libs {
    read_liberty -corner $corner $lib
  }
}

proc flow_dont_use {} {
  global kit_dont_use
  set_dont_use $kit_dont_use
  set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The fitted layer table overrides the platform's, and both feed every
# estimate from placement to global route.
proc flow_parasitics {} {
  global kit_rc_script
  source $kit_rc_script
  source flow/layer_rc.tcl
  # Clock nets are routed on M5 and above, not at the platform's blended
  # 51 ohm/um, which overstates the tree's insertion delay.
  set_wire_rc -clock -layer M5
}

# M1 carries only cell pins and M8 and M9 only the supply mesh. Clocks start
# at M4, so that the tree's long wires stay off the pin-access layers. M2 and
# M3 get more of their capacity held back than the platform's flat 0.25,
# because run 10's first detailed pass left 21,303 end-of-line keep-out and
# 6,844 short markers on M2 with the global router's M2 only 45% used.
proc flow_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.25
}

# Extracted parasitics are written and read back once for each corner, so
# that the fast corner is annotated as well as the slow one.
proc flow_extract {spef} {
  global kit_rcx_rules flow_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $spef
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc flow_timing_report {stage {parasitics placement}} {
  global report_dir
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set summary [open $report_dir/${stage}_timing.txt w]
  puts $summary [format "%-10s %10s %12s %10s" clock "WS (ps)" "TNS (ps)" failing]
  foreach clock {clk axil_clk isp_clk} {
    set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [$path slack]}]
    }
    set wns inf
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] {
      set wns [expr {min($wns, [$path slack])}]
    }
    set wns [expr {$wns == inf ? "-" : [format %.1f [sta::time_sta_ui $wns]]}]
    puts $summary [format "%-10s %10s %12.1f %10d" $clock $wns [sta::time_sta_ui $tns] [llength $paths]]
  }
  set hold inf
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set hold [expr {min($hold, [$path slack])}]
  }
  puts $summary [format "%-10s %10.1f" "hold" [sta::time_sta_ui $hold]]
  puts $summary [format "%-10s %10d" "cells" [llength [get_cells *]]]
  close $summary
  puts [exec cat $report_dir/${stage}_timing.txt]
  set paths $report_dir/${stage}_paths.txt
  file delete $paths
  foreach clock {clk axil_clk isp_clk} {
    report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths
  }
  flow_area_report $stage
}

# Cell counts and areas, and the share of the core that cells, taps and
# macros fill. Fillers are counted apart.
proc flow_area_report {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach kind {cells taps fillers macros} {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getType] {
      BLOCK        { set kind macros }
      CORE_WELLTAP { set kind taps }
      CORE_SPACER  { set kind fillers }
      default      { set kind cells }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set report [open $report_dir/${stage}_area.txt w]
  foreach kind {cells taps fillers macros} {
    puts $report [format "%-12s %8d %12.1f um2" $kind $count($kind) $area($kind)]
  }
  puts $report [format "%-12s %8s %12.1f um2" core "" $core_area]
  puts $report [format "%-12s %8s %12.2f %%" utilization "" \
    [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
  close $report
}

# Clock arrival at the flops of each clock and corner, from the capture side
# of every setup check, and the worst clock slew at their clock pins. SRAMs
# are left out, as they are clocked late on purpose, and so are clock gates.
proc clock_report {stage} {
  global report_dir flow_corners
  set report [open $report_dir/${stage}_clocks.txt w]
  puts $report [format "%-10s %-6s %9s %10s %10s %10s %10s %10s" clock corner endpoints "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" "slew (ps)"]
  # slew is the worst of all corners loaded
  foreach clock {clk axil_clk isp_clk} {
    foreach corner $flow_corners {
      set ends [find_timing_paths -to [get_clocks $clock] -path_delay max -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1]
      set arrivals {}
      set slew 0.0
      foreach path_end $ends {
        set pin [$path_end pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        if {![llength $clock_pins] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
          continue
        }
        lappend arrivals [sta::time_sta_ui [$path_end target_clk_delay]]
        foreach clock_pin $clock_pins {
          set slew [expr {max($slew, [get_property $clock_pin slew_max])}]
        }
      }
      if {![llength $arrivals]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $report [format "%-10s %-6s %9d %10.1f %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $arrivals] \
        $low $mean $high [expr {$high - $low}] $slew]
    }
  }
  close $report
  puts [exec cat $report_dir/${stage}_clocks.txt]
}

# Markers in a detailed router report
proc flow_drc_count {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Unconstrained endpoints, unclocked registers and loops stop the flow. The
# reset ports have no input delay on purpose, as set_max_delay bounds them.
proc flow_check_constraints {stage} {
  global report_dir
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report_dir/${stage}_check_setup.txt
  if {[file size $report_dir/${stage}_check_setup.txt] > 0} {
    error "check_setup found problems, see $report_dir/${stage}_check_setup.txt"
  }
}
