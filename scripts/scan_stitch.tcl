# ============================================================================
# scan_stitch.tcl
# Stitches 16 scan chains by placement
# ============================================================================
# Chains 0 to 13 hold the clk domain, chain 14 the axil_clk domain and chain
# 15 the isp_clk domain, as the mode SDC files assume. SDFH has only QN, so
# every stage inverts and the shift data alternates along a chain.
set block [ord::get_db_block]
set chain_file $::env(SCAN_CHAINS)

set domain_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} axil_clk {14} isp_clk {15}}
set related_domains {clk axil_clk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------
# Follows the clock net back through buffers, inverters and clock gates to
# the clock port.
proc clock_domain {net} {
  global clock_root
  set start $net
  if {[info exists clock_root($start)]} {
    return $clock_root($start)
  }
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      set clock_root($start) [$bterm getName]
      return $clock_root($start)
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: clock net [$start getName] reaches no clock port"
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    set domain_of($inst) [clock_domain [[$inst findITerm CLK] getNet]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A flop whose D cone, within three gates, starts at a flop of an unrelated
# domain is a synchronizer's first stage. It is kept directly ahead of the
# flop that it feeds, so that its output reaches no other scan input and no
# chain ends on it.
proc cone_domains {net depth} {
  global domain_of
  set found {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return $found
  }
  set inst [$driver getInst]
  if {[info exists domain_of($inst)]} {
    return [list $domain_of($inst)]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_domains [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

proc unrelated {a b} {
  global related_domains
  if {$a eq $b} {
    return 0
  }
  return [expr {!($a in $related_domains && $b in $related_domains)}]
}

proc fed_flops {net depth} {
  global domain_of
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists domain_of($inst)]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[fed_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set first_stages 0
foreach flop $flops {
  set d_net [[$flop findITerm D] getNet]
  if {$d_net eq "NULL"} {
    continue
  }
  set crossing 0
  foreach source [cone_domains $d_net 3] {
    if {[unrelated $source $domain_of($flop)]} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }
  incr first_stages
  set is_first_stage($flop) 1
  foreach next [fed_flops [[$flop findITerm QN] getNet] 3] {
    if {$domain_of($next) eq $domain_of($flop) && $next ne $flop && [string match SDFH* [[$next getMaster] getName]]} {
      set second_stage($flop) $next
      set has_first_stage($next) 1
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Units by domain
# ----------------------------------------------------------------------------
# A unit is a lone flop, or a first stage with its second stage.
foreach flop $flops {
  if {[info exists has_first_stage($flop)]} {
    continue
  }
  set members [list $flop]
  if {[info exists second_stage($flop)]} {
    lappend members $second_stage($flop)
  }
  lassign [$flop getLocation] x y
  lappend units($domain_of($flop)) [list $x $y $members]
}

foreach domain [array names units] {
  if {![dict exists $domain_chains $domain]} {
    error "scan_stitch: flops in domain $domain have no chain"
  }
}

# ----------------------------------------------------------------------------
# Chain order by placement
# ----------------------------------------------------------------------------
# Each domain is cut into vertical strips of equal flop count. A chain runs
# up the west half of its strip and down the east half, so that it starts
# and ends near the south edge, where the scan ports are.
proc flop_count {unit_list} {
  set count 0
  foreach unit $unit_list {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

set chains {}
dict for {domain indices} $domain_chains {
  if {![info exists units($domain)]} {
    error "scan_stitch: domain $domain has no scan flops"
  }
  set remaining [lsort -real -index 0 $units($domain)]
  set chains_left [llength $indices]
  foreach index $indices {
    set target [expr {int(ceil([flop_count $remaining] / double($chains_left)))}]
    set strip {}
    set count 0
    while {$count < $target && [llength $remaining]} {
      set unit [lindex $remaining 0]
      set remaining [lrange $remaining 1 end]
      lappend strip $unit
      incr count [llength [lindex $unit 2]]
    }
    incr chains_left -1

    set xs [lsort -real [lmap unit $strip {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $strip {
      if {[lindex $unit 0] < $middle} {
        lappend west $unit
      } else {
        lappend east $unit
      }
    }
    set ordered [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]

    set members {}
    foreach unit $ordered {
      lappend members {*}[lindex $unit 2]
    }
    if {[info exists is_first_stage([lindex $members end])]} {
      error "scan_stitch: chain $index would end on a synchronizer's first stage"
    }
    lappend chains [list $index $domain $members]
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set tie_nets {}
foreach chain $chains {
  lassign $chain index domain members

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: ports of chain $index are missing"
  }

  set previous_net [$scan_in getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      [$flop findITerm QN] connect $previous_net
    }
  }

  # The RTL ties each scan output low through a port buffer. That buffer now
  # takes the chain's last stage instead of the tie. A port without its
  # buffer may share the tie net with other loads, so it moves to a net of
  # its own behind a new buffer at the last flop.
  set out_net [$scan_out getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL"} {
    error "scan_stitch: scan_out\[$index\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    lappend tie_nets [$input getNet]
    $input connect $previous_net
  } else {
    lappend tie_nets $out_net
    set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    set last_box [[lindex $members end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
  }
}

# tie cells left without loads
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
set channel [open $chain_file w]
puts $channel "\{\"inverting_stages\": true, \"chains\": \["
set separator ""
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain members
  set names [lmap flop $members {format "\"%s\"" [string map {\\ \\\\ \" \\\"} [$flop getName]]}]
  puts -nonewline $channel "$separator  \{\"index\": $index, \"domain\": \"$domain\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $members],\n   \"flops\": \[[join $names {, }]\]\}"
  set separator ",\n"
  puts "scan_stitch: chain $index in $domain, [llength $members] flops"
}
puts $channel "\n\]\}"
close $channel
puts "scan_stitch: [llength $flops] scan flops in [llength $chains] chains, $first_stages synchronizer first stages kept ahead of their second stage"
