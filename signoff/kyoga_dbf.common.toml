# ----------------------------------------------------------------------------
# kyoga_dbf.common.toml
# Sign-off settings shared by both speed grades
# ----------------------------------------------------------------------------

# The flow folder and the database sign-off reads; a trial in another
# folder or on an earlier stage sets them with -D
[vars]
flow  = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/final.gds"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The divider flops update at the clk_core edge itself, as the hardware does
# with hold met at the crossings, so a divided register samples each
# clk_core signal as it stood before a shared edge. The command's own model
# updates them one step late, which hid the steering and valid defects of
# release 1.0 (specification, Section 14).
[sim]
models = ["tb/divider_flops.sv"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "dbf_subfilter"
text   = ["return value[WIDTH-17] ? 16'h8000 : 16'h7FFF;"]
reason = "every history value is a 16-bit sample within full scale, for which no sub-filter output exceeds 1.41 (specification, Section 2.3), so the clip at 2.0 cannot be reached"

[[coverage.exclude]]
module = "dbf_mac_lane"
text   = ["return total[17] ? 16'h8000 : 16'h7FFF;"]
reason = "delay-memory words are written only by the sub-filter bank, and with those words no Horner value exceeds 1.80 for any nu (specification, Section 2.3), so the clip at 2.0 cannot be reached; only never-written power-up contents could, in sums that go out invalid"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack_toggle_reg", "u_regs.core_req_toggle_reg", "u_regs.steer_ack_toggle_reg", "u_regs.steer_req_toggle_reg"]
reason = "request and acknowledge toggles of the register handshake, each through a two-flop synchronizer"

# The stitcher may end a chain on a clk_reg flop, whose output then reaches
# scan_out in func mode too
[[crossing]]
scheme = "static"
from   = ["u_regs.*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "scan_out is defined only in scan mode, where every domain shifts on clk_core (interface, Section 1.1); in func mode the port carries no data"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the asynchronous reset is released through one reset synchronizer per clock domain, and through two more, fed by the clk_reg synchronizer, at the clk_core and clk_div4 ends of the register handshake"

# The clk_reg synchronizer's output holds the far ends of the register
# handshake in reset until the clk_reg end has been reset
[[crossing]]
scheme = "reset"
from   = ["u_clocks.u_rst_reg.u_stage2"]
modes  = ["func"]
reason = "the released clk_reg reset reaches only the two reset synchronizers of the register handshake's clk_core and clk_div4 ends, which release their domains two of their own edges after it (specification, Section 5.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_addr[*]_reg", "u_regs.held_we_reg", "u_regs.held_wdata[*]_reg"]
to     = ["u_regs.cbus_addr[*]_reg", "u_regs.sbus_addr[*]_reg", "u_regs.cbus_we_reg", "u_regs.sbus_we_reg", "u_regs.cbus_wdata[*]_reg", "u_regs.sbus_wdata[*]_reg"]
reason = "request fields are held in clk_reg from the request toggle until the acknowledge returns, and are loaded in the destination domain only on the synchronized request toggle. That end of the handshake leaves rst_n only after the clk_reg end has been reset and its synchronizer has flushed, so every toggle it sees is a request made since the reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata_hold[*]_reg", "u_regs.steer_rdata_hold[*]_reg"]
to     = ["u_regs.reg_rdata[*]_reg"]
reason = "read data are held in the source domain before its acknowledge toggles, and clk_reg loads them only on the synchronized acknowledge of a request made since the last reset of both ends"

# ----------------------------------------------------------------------------
# Extra benches
# ----------------------------------------------------------------------------

# Clock pulses at each delay-memory macro pin against the frame schedule: a
# gate held open changes no port, as the macro ignores the unenabled edges
[[extra_bench]]
top   = "kyoga_dbf_gates_tb"
files = ["tb/dbf_ref_pkg.sv", "bench/kyoga_dbf_gates_tb.sv"]
inc   = ["tb"]
