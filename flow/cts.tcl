# ============================================================================
# cts.tcl
# Clock trees, SRAM clock offset and timing repair
# ============================================================================
set flow_corners {ss ff}
source flow/setup.tcl
source flow/margins.tcl

read_db $build_dir/5_place.odb
read_sdc constraints/ienc_flow.sdc
flow_dont_use
flow_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives macros a cluster of their own and clocks them well
# ahead of the flops around them. Their clock pins are taken off before the
# tree is built and hung on the register tree afterwards.
set sram_clock {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} {
    error "cts: [$inst getName] has [llength $pin] clock pins, expected one"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] clock pin is unconnected"
  }
  lappend sram_clock [list $inst $iterm [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $sram_clock] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------
# BUFx12 alone, with clock wires estimated on M5, keeps insertion near
# 300 ps at this size. The trees get no non-default rule, because repair
# after the tree can stop with ODB-0445 on rule-bearing clock nets, and no
# dummy loads, which would be cells without a function.
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc constraints/ienc_flow.sdc
flow_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Clock nets whose driver chain of buffers reaches the given root net.
proc tree_leaf_nets {root} {
  global block
  set leaves {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match clkbuf* [[$iterm getInst] getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        set has_sinks 1
      }
    }
    if {$has_sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc sink_centroid {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Capture clock arrival and launching cell of each path, copied out at once
# because the next find_timing_paths frees the path objects.
proc path_clocks {ends} {
  set found {}
  foreach path_end $ends {
    set start [[[$path_end path] start_path] pin]
    set cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    lappend found [list [$path_end target_clk_delay] $cell]
  }
  return $found
}

# Clock arrival at a register, taken from a setup check at it, so that
# launch and capture are measured alike.
set launch_cache [dict create]
proc register_latency {cell scene} {
  global launch_cache
  set key "$cell $scene"
  if {![dict exists $launch_cache $key]} {
    set checks [find_timing_paths -to [get_pins -of_objects [get_cells $cell] -filter "direction == input"] \
      -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    dict set launch_cache $key [expr {[llength $checks] ? [[lindex $checks 0] target_clk_delay] : ""}]
  }
  return [dict get $launch_cache $key]
}

# Mean capture less launch clock arrival over a set of paths, in ps, leaving
# out paths from ports.
proc mean_offset {ends scene} {
  set total 0.0
  set count 0
  foreach entry [path_clocks $ends] {
    lassign $entry capture cell
    if {$cell eq ""} {
      continue
    }
    set launch [register_latency $cell $scene]
    if {$launch ne ""} {
      set total [expr {$total + $capture - $launch}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

# Offset of an SRAM's clock from the flops that drive its inputs, over its
# worst input paths at SS, positive when the SRAM is clocked later
proc sram_offset {inst_name} {
  mean_offset [find_timing_paths -to [get_pins $inst_name/*] -path_delay max -scenes ss \
    -group_path_count 64 -endpoint_path_count 1] ss
}

# Each SRAM pin starts on the leaf net nearest to it. The offset target is
# the specification's, 50 ps after the flops that drive the SRAM: a strong
# buffer before the pin keeps its 25 fF off the leaf and gives most of it,
# and a small one is added where it is still short. With a negative target
# the pin instead climbs the tree, one buffer level a round.
set offset_target 50.0
set isolation_cell BUFx6f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

set leaf_cache [dict create]
foreach entry $sram_clock {
  lassign $entry inst iterm root
  if {![dict exists $leaf_cache $root]} {
    dict set leaf_cache $root [tree_leaf_nets $root]
  }
  set leaves [dict get $leaf_cache $root]
  if {![llength $leaves]} {
    # the macros were the root's only sinks
    set leaves [list [$block findNet $root]]
  }

  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach net $leaves {
    lassign [sink_centroid $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# Net that drives the buffer which drives this net, or empty at the root
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  return [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [$input getNet]}]
}

set sram_steps [dict create]
set sram_offsets [dict create]
for {set round 0} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set launch_cache [dict create]
  set moved 0
  foreach entry $sram_clock {
    lassign $entry inst iterm root
    set inst_name [$inst getName]
    set offset [sram_offset $inst_name]
    dict set sram_offsets $inst_name $offset
    if {$round == 4 || $offset eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$offset_target > 0.0 && ($round == 0 || $offset < $offset_target - 12.0)} {
      insert_buffer -buffer_cell [expr {$round ? $delay_cell : $isolation_cell}] -net [[$iterm getNet] getName] \
        -load_pins [get_pins $inst_name/[[$iterm getMTerm] getName]] \
        -location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name sram_clock_delay -net_name sram_clock
      dict incr sram_steps $inst_name
      incr moved
    } elseif {$offset_target < 0.0 && $offset > $offset_target + 15.0} {
      set parent [parent_net [$iterm getNet]]
      if {$parent ne ""} {
        $iterm disconnect
        $iterm connect $parent
        dict incr sram_steps $inst_name
        incr moved
      }
    }
  }
  if {!$moved} {
    break
  }
}

set sram_report [open $report_dir/6_1_cts_sram_clock.txt w]
puts $sram_report [format "%-56s %-34s %6s %12s" instance "clock net" steps "offset (ps)"]
foreach entry $sram_clock {
  lassign $entry inst iterm root
  set inst_name [$inst getName]
  set offset [dict get $sram_offsets $inst_name]
  puts $sram_report [format "%-56s %-34s %6d %12s" $inst_name [[$iterm getNet] getName] \
    [expr {[dict exists $sram_steps $inst_name] ? [dict get $sram_steps $inst_name] : 0}] \
    [expr {$offset eq "" ? "-" : [format %.1f $offset]}]]
}
close $sram_report
puts [exec cat $report_dir/6_1_cts_sram_clock.txt]

# ----------------------------------------------------------------------------
# Gated branches balanced to the free tree
# ----------------------------------------------------------------------------
# The builder balances a gate's branch against the free registers coarsely:
# run 12 clocked the 4x4 path's registers 92 ps and the pre-analysis gates
# 50 to 80 ps ahead of the free ones. Buffers go in ahead of each gate of
# clk that leads the free registers by more than 15 ps, about one for each
# 25 ps of lead, in measured rounds.
proc clock_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[string match *DFF* $master] || [string match SDFH* $master]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

proc mean_clock_arrival {registers} {
  set total 0.0
  set count 0
  foreach register $registers {
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set clock_root [[$block findBTerm clk] getNet]
set free_registers [clock_registers $clock_root]
set gates {}
set pending [list $clock_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
}

estimate_parasitics -placement
set free_mean [mean_clock_arrival $free_registers]
set gate_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach gate $gates {
    set registers [clock_registers [[$gate findITerm GCLK] getNet]]
    set mean [mean_clock_arrival $registers]
    if {[llength $registers] < 16 || $mean eq "" || $free_mean - $mean <= 15.0} {
      continue
    }
    set count [expr {max(1, int(($free_mean - $mean) / 25.0))}]
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$clock_pin getNet] getName] \
        -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}]] \
        -buffer_name gate_clock_delay -net_name gate_clock
    }
    incr added $count
  }
  incr gate_buffers $added
  puts [format "cts: round %d, %d buffers ahead of clock gates, free registers at %.1f ps" $round $added $free_mean]
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  set free_mean [mean_clock_arrival $free_registers]
}
puts "cts: $gate_buffers buffers ahead of [llength $gates] clock gates of clk"
set launch_cache [dict create]

# ----------------------------------------------------------------------------
# axil_clk balanced to clk
# ----------------------------------------------------------------------------
# Mean capture less launch clock arrival between two clocks, in ps
proc crossing_offset {from to scene} {
  set offset [mean_offset [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -scenes $scene -group_path_count 2000 -endpoint_path_count 1] $scene]
  return [expr {$offset eq "" ? 0.0 : $offset}]
}

# axil_clk latency less clk latency at the register unit, in ps.
proc axil_lead {scene} {
  set to_axil [crossing_offset clk axil_clk $scene]
  set to_core [crossing_offset axil_clk clk $scene]
  return [expr {($to_axil - $to_core) / 2.0}]
}

# The small axil_clk tree arrives early, by about 380 ps on the full
# design. Buffers go in after its port in rounds, each sized to half the lead
# that is left at the delay per buffer measured so far, until axil_clk is
# within 10 ps of clk at SS. A buffer that overshoots is taken out again.
# Sizing all of them from one buffer's delay overshot by 80 to 130 ps,
# because a longer chain adds more per buffer than the first one shows.
proc delay_axil_clk {count} {
  global block dbu launch_cache
  set port [$block findBTerm axil_clk]
  lassign [$port getFirstPinLocation] found port_x port_y
  set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) - 4.0}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
      -buffer_name axil_clk_delay -net_name axil_clk_delayed
  }
  estimate_parasitics -placement
  set launch_cache [dict create]
}

set axil_buffers 0
set lead [axil_lead ss]
set step 20.0
for {set round 0} {$round < 10 && $lead < -10.0} {incr round} {
  set count [expr {max(1, int(-$lead / 2.0 / $step))}]
  delay_axil_clk $count
  incr axil_buffers $count
  set previous $lead
  set lead [axil_lead ss]
  set step [expr {max(4.0, ($lead - $previous) / $count)}]
  puts [format "cts: %d buffers on axil_clk, lead %.1f ps at SS" $axil_buffers $lead]
}
while {$lead > 10.0 && $axil_buffers > 0} {
  set port_net [[$block findBTerm axil_clk] getNet]
  set first [[lindex [$port_net getITerms] 0] getInst]
  if {![string match axil_clk_delay* [$first getName]]} {
    break
  }
  remove_buffers [$first getName]
  incr axil_buffers -1
  estimate_parasitics -placement
  set launch_cache [dict create]
  set lead [axil_lead ss]
  puts [format "cts: %d buffers on axil_clk, lead %.1f ps at SS" $axil_buffers $lead]
}
puts [format "cts: %d buffers on axil_clk, lead %.1f ps at SS, %.1f ps at FF" $axil_buffers $lead [axil_lead ff]]

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
if {$::env(FLOW_SETUP_REPAIR) == 1} {
  repair_timing -setup_margin [expr {max(0.0, $stage_margin(cts))}] -hold_margin $hold_margin -max_utilization 75
} else {
  repair_timing -hold -hold_margin $hold_margin -max_utilization 75
}

detailed_placement
check_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
clock_report 6_1_cts
flow_timing_report 6_1_cts
flow_check_constraints 6_1_cts

write_db $build_dir/6_1_cts.odb
