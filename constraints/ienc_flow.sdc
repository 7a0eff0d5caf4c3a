# ============================================================================
# ienc_flow.sdc
# Flow constraints, functional with test controls free
# ============================================================================
set ::ienc_test_pins_free 1
source constraints/ienc_func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode stay free here so that placement and repair see the
# shift paths and the clock gates' enables. Sign-off holds them per mode.
# They count from the mean clock arrival, as the port budgets do, because
# from the ideal edge every scan enable pin would miss hold by the tree's
# insertion delay and take a hold buffer that no mode needs.
set_input_delay {*}$clk_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]

# scan_en switches only at the 10 ns shift clock and test_mode is static, so
# their fan-out trees get the shift period instead of the core period. Hold
# is kept, so that shift paths are still repaired.
set_max_delay 9000 -from [get_ports {scan_en test_mode}]

# With test_mode free the reset ports also reach every register and clock
# gate through the synchronizers' test bypass, which only shift mode uses, at
# its 10 ns period. The flow gives those paths the shift period, as for
# scan_en, because at the core period they set the worst paths after the tree
# (-664 ps into a clock gate's enable) and no sign-off mode has them.
set_max_delay 9000 -from [get_ports {rst_n axil_rst_n isp_rst_n}] -to [all_registers]
set_max_delay 9000 -from [get_ports {rst_n axil_rst_n isp_rst_n}] -to [get_pins -hierarchical */ENA]
