# ============================================================================
# ienc_shift.sdc
# Scan shift mode constraints (ps, fF)
# ============================================================================
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
create_clock -name isp_clk  -period 10000 [get_ports isp_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode enables every clock gate and takes each reset from its port.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset port inactive for the whole shift.
set_case_analysis 1 [get_ports {rst_n axil_rst_n isp_rst_n}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
set clk_outside [at_mean_arrival clk]

set clk_inputs [get_ports {s_mb_tdata[*] s_mb_tvalid s_mb_tlast s_mb_tuser m_bs_tready
                           scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7]
                           scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set clk_outputs [get_ports {s_mb_tready m_bs_tdata[*] m_bs_tvalid m_bs_tlast
                            scan_out[13] scan_out[12] scan_out[11] scan_out[10] scan_out[9] scan_out[8] scan_out[7]
                            scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_input_delay  {*}$clk_outside -max 3000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# ----------------------------------------------------------------------------
# axil_clk interfaces
# ----------------------------------------------------------------------------
set axil_outside [at_mean_arrival axil_clk]

set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[14]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[14]}]
set_input_delay  {*}$axil_outside -max 3000 $axil_inputs
set_input_delay  {*}$axil_outside -min 0    $axil_inputs
set_output_delay {*}$axil_outside -max 3000 $axil_outputs
set_output_delay {*}$axil_outside -min 0    $axil_outputs

# ----------------------------------------------------------------------------
# isp_clk interfaces
# ----------------------------------------------------------------------------
set isp_outside [at_mean_arrival isp_clk]

set isp_inputs [get_ports {s_isp_tdata[*] s_isp_tvalid s_isp_tlast s_isp_tuser scan_in[15]}]
set isp_outputs [get_ports {s_isp_tready scan_out[15]}]
set_input_delay  {*}$isp_outside -max 3000 $isp_inputs
set_input_delay  {*}$isp_outside -min 0    $isp_inputs
set_output_delay {*}$isp_outside -max 3000 $isp_outputs
set_output_delay {*}$isp_outside -min 0    $isp_outputs

# ----------------------------------------------------------------------------
# Asynchronous crossings
# ----------------------------------------------------------------------------
# The tester runs every clock at 100 MHz, but the isp_clk tree is not balanced
# to the others. Keep the ISP crossing bounded and without hold, as in
# functional mode, since shift never uses these paths.
set_max_delay 943 -ignore_clock_latency -from [get_clocks isp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks isp_clk] -to [get_clocks clk]

# The read side of the ISP FIFO returns to isp_clk the same way.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks isp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks isp_clk]
