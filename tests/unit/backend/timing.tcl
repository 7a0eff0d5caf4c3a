# ============================================================================
# timing.tcl
# Rough setup check of the mapped CAVLC coder
# ============================================================================
foreach lib [glob $::env(LIBERTY_DIR)/asap7sc7p5t_*.lib] {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)

# ----------------------------------------------------------------------------
# Clock and margins, as sign-off sets them at SS (library units are ps)
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Inputs come from flops of the bank pair and the packer, outputs go to
# theirs. Half a cycle on each side stands in for the wiring there.
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay 400 -clock clk $data_inputs
set_output_delay 400 -clock clk [all_outputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout} -digits 1
report_wns
report_tns

# ----------------------------------------------------------------------------
# Flop fanout
# ----------------------------------------------------------------------------
# Loads are counted through the buffers and inverters that mapping added.
proc load_count {pin} {
  set count 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        incr count [load_count $output]
      }
    } else {
      incr count
    }
  }
  return $count
}

set fanouts {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == output"] {
  lappend fanouts [list [load_count $pin] [get_full_name $pin]]
}
puts "flop_fanout"
foreach entry [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 9] {
  puts [format "%6d  %s" {*}$entry]
}

# the worst path between flops, whose data arrival the script compares
puts "worst_internal_path"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format end
