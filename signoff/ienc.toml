# ============================================================================
# ienc.toml
# Sign-off configuration of the ienc block
# ============================================================================
include  = "signoff/ienc.limits.toml"
design   = "design.json"
patience = 4

# axil_clk is clk divided by two outside the block, edges aligned at the pins
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ienc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ienc_shift.sdc"]

# Scan ports carry half a period each way in functional mode, where the locked
# limits give them no budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.471]
output_ns = [0.0, 0.471]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Run-time copies of the SRAM Liberty without power groups, so that macro_mw
# carries the whole 3 or 2 mW of each macro.
[[macro]]
name = "fakeram_256x64"
lib  = { slow = "build/kit/lib/fakeram_256x64.lib", typical = "build/kit/lib/fakeram_256x64.lib", fast = "build/kit/lib/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_128x64"
lib   = { slow = "build/kit/lib/fakeram7_128x64.lib", typical = "build/kit/lib/fakeram7_128x64.lib", fast = "build/kit/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "axil_rst_n", "isp_rst_n"]
reason = "asynchronous reset ports, sampled by ienc_reset_sync so that both assertion and release reach each domain on its own clock edges"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "axil_rst_n", "isp_rst_n"]
reason = "test_mode takes each reset from its port, held inactive for the whole shift"

[power]
mode    = "func"
from_ns = "power_from_ns"
to_ns   = "power_to_ns"
