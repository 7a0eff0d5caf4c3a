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

# Reset ports fall within 50 ps of the clock edge at the tree's mean arrival,
# so that their gates onto the handshake outputs close within the output
# budgets.
[[timing.port]]
name      = ["rst_n", "axil_rst_n", "isp_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.05]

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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (Interface, sections 1.5 and 4)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words and the decode uses address bits 11 to 2 (Interface, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wstrb", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "every write is a full word, and the widest writable field is FRAME_WORDS in bits 23 to 0 (Interface, sections 1.5 and 4.1)"

[[allow]]
what   = "unread_input"
names  = ["s_isp_tdata[10]", "s_isp_tdata[11]", "s_isp_tdata[12]", "s_isp_tdata[13]", "s_isp_tdata[14]",
          "s_isp_tdata[15]", "s_isp_tdata[26]", "s_isp_tdata[27]", "s_isp_tdata[28]", "s_isp_tdata[29]",
          "s_isp_tdata[30]", "s_isp_tdata[31]"]
reason = "each 16-bit ISP lane carries a 10-bit sample right-aligned, so its top six bits are unused (Interface, section 2.2)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "axil_rst_n", "isp_rst_n"]
reason = "asynchronous reset ports, sampled by ienc_reset_sync so that both assertion and release reach each domain on its own clock edges"

# ISP FIFO: Gray pointers through two-flop synchronizers, and words that the
# synchronized write pointer shows written. Synthesis merges the top bit of
# each binary pointer with its Gray copy.
[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_front.u_isp_fifo.u_write_gray_sync.async_in", "u_front.u_isp_fifo.write_toggle",
          "u_front.u_isp_fifo.read_gray", "u_front.u_isp_fifo.read_binary[4]"]
reason = "Gray pointers of the ISP FIFO, one bit changing per write or read, each bit through two flops of the other clock"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_front.u_isp_fifo.g_entry[*].word"]
to     = ["u_front.beat_samples", "u_front.beat_user", "u_front.beat_last"]
reason = "FIFO words, held from their write until the read pointer passes them, read only while the synchronized write pointer shows them written"

[power]
mode    = "func"
from_ns = "power_from_ns"
to_ns   = "power_to_ns"
