# =============================================================================
# tte_top.toml : top level sign-off configuration
# =============================================================================

include = "signoff/tte_top.limits.toml"
design  = "design.json"

[files]
synth = "build/tte_top/synth/tte_top.v"
def   = "build/tte_top/final.def"
gds   = "build/tte_top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tte_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tte_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tte_top.sdc"]

# Test ports, with the budgets of the pipe's own
[[timing.port]]
name      = ["mbist_done", "mbist_fail"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.339]

# The last chain holds the register port's flops and is timed on reg_clk
[[timing.port]]
name      = ["scan_in[35]", "scan_out[35]"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.339]
output_ns = [0.0, 0.339]

[[timing.port]]
name      = "rx*"
modes     = ["shift"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name      = "tx*"
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["mbist_done", "mbist_fail"]
modes     = ["shift"]
output_ns = [0.0, 0.339]

[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# -----------------------------------------------------------------------------
# Macros and the hardened pipe
# -----------------------------------------------------------------------------

# The layout's view of the banks (flow/macro_view.py)
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/sram/fakeram7_256x256.v"]
lef   = "build/lib/fakeram7_256x256.lef"
lib   = { typical = "build/lib/fakeram7_256x256.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/sram/fakeregfile_128x64.v"]
lib   = { typical = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/sram/fakeregfile_32x46.v"]
lib   = { typical = "build/lib/fakeregfile_32x46.lib" }

[[macro]]
name = "tte_pipe"
lef  = "build/tte_pipe/abstract/tte_pipe.lef"
gds  = "build/tte_pipe/final.gds"
lib  = { slow = "build/tte_pipe/abstract/tte_pipe_slow.lib", typical = "build/tte_pipe/abstract/tte_pipe_typical.lib", fast = "build/tte_pipe/abstract/tte_pipe_fast.lib" }

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
reason = "outside resets, asserted asynchronously and released by a synchronizer in their own domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.u_port.request_q", "u_regs.u_port.core_ack_q", "u_reg_reset.stage2_q"]
gated_by = ["u_regs.u_port.u_core_alive_sync.stage2_q", "u_regs.u_port.u_register_alive_sync.stage2_q"]
reason   = "request and acknowledge levels of the register port handshake, and each reset carried into the other domain"

[[crossing]]
scheme = "reset"
from   = ["u_regs.regs_rst_n"]
reason = "the core side's reset of the register port, a core_clk register, reaches the reg_clk side only through the two-stage synchronizer of its alive level"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_pipe*.scan_in"]
modes  = ["func", "mbist"]
reason = "chain inputs change only while shifting; with scan_en held low they reach no register, as the equivalence proof with scan_en at 0 shows, and they are not timed in these modes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_port.held_write_q", "u_regs.u_port.held_addr_q", "u_regs.u_port.held_wdata_q", "u_regs.u_port.core_rdata_q"]
reason = "words held stable from before the synchronized request or acknowledge that qualifies them until the handshake ends"

# -----------------------------------------------------------------------------
# Logic added by the layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------

# VDD and VSS bumps alternate on a 50 um grid over the outline, each feeding
# the M9 straps of its net under its 16 um pad. The points follow the outline
# and are written by flow/tte_top/bump_sources.py from the top's DEF. SRAM
# power is the specification's figure, at one access a cycle, in place of the
# kit's Liberty power, which the run-time views (flow/macro_power_view.py)
# leave out.
[power]
macro_mw.fakeram7_256x256 = 6.0
sources.VDD = [
    ["M9", 20.050, 25.000], ["M9", 32.550, 25.000], ["M9", 20.050, 125.000], ["M9", 32.550, 125.000],
    ["M9", 20.050, 225.000], ["M9", 32.550, 225.000], ["M9", 20.050, 325.000], ["M9", 32.550, 325.000],
    ["M9", 20.050, 425.000], ["M9", 32.550, 425.000], ["M9", 70.050, 75.000], ["M9", 82.550, 75.000],
    ["M9", 70.050, 175.000], ["M9", 82.550, 175.000], ["M9", 70.050, 275.000], ["M9", 82.550, 275.000],
    ["M9", 70.050, 375.000], ["M9", 82.550, 375.000], ["M9", 120.050, 25.000], ["M9", 132.550, 25.000],
    ["M9", 120.050, 125.000], ["M9", 132.550, 125.000], ["M9", 120.050, 225.000], ["M9", 132.550, 225.000],
    ["M9", 120.050, 325.000], ["M9", 132.550, 325.000], ["M9", 120.050, 425.000], ["M9", 132.550, 425.000],
    ["M9", 170.050, 75.000], ["M9", 182.550, 75.000], ["M9", 170.050, 175.000], ["M9", 182.550, 175.000],
    ["M9", 170.050, 275.000], ["M9", 182.550, 275.000], ["M9", 170.050, 375.000], ["M9", 182.550, 375.000],
    ["M9", 220.050, 25.000], ["M9", 232.550, 25.000], ["M9", 220.050, 125.000], ["M9", 232.550, 125.000],
    ["M9", 220.050, 225.000], ["M9", 232.550, 225.000], ["M9", 220.050, 325.000], ["M9", 232.550, 325.000],
    ["M9", 220.050, 425.000], ["M9", 232.550, 425.000], ["M9", 270.050, 75.000], ["M9", 282.550, 75.000],
    ["M9", 270.050, 175.000], ["M9", 282.550, 175.000], ["M9", 270.050, 275.000], ["M9", 282.550, 275.000],
    ["M9", 270.050, 375.000], ["M9", 282.550, 375.000], ["M9", 320.050, 25.000], ["M9", 332.550, 25.000],
    ["M9", 320.050, 125.000], ["M9", 332.550, 125.000], ["M9", 320.050, 225.000], ["M9", 332.550, 225.000],
    ["M9", 320.050, 325.000], ["M9", 332.550, 325.000], ["M9", 320.050, 425.000], ["M9", 332.550, 425.000],
    ["M9", 370.050, 75.000], ["M9", 370.050, 175.000], ["M9", 370.050, 275.000], ["M9", 370.050, 375.000],
]
sources.VSS = [
    ["M9", 17.450, 75.000], ["M9", 29.950, 75.000], ["M9", 17.450, 175.000], ["M9", 29.950, 175.000],
    ["M9", 17.450, 275.000], ["M9", 29.950, 275.000], ["M9", 17.450, 375.000], ["M9", 29.950, 375.000],
    ["M9", 67.450, 25.000], ["M9", 79.950, 25.000], ["M9", 67.450, 125.000], ["M9", 79.950, 125.000],
    ["M9", 67.450, 225.000], ["M9", 79.950, 225.000], ["M9", 67.450, 325.000], ["M9", 79.950, 325.000],
    ["M9", 67.450, 425.000], ["M9", 79.950, 425.000], ["M9", 117.450, 75.000], ["M9", 129.950, 75.000],
    ["M9", 117.450, 175.000], ["M9", 129.950, 175.000], ["M9", 117.450, 275.000], ["M9", 129.950, 275.000],
    ["M9", 117.450, 375.000], ["M9", 129.950, 375.000], ["M9", 167.450, 25.000], ["M9", 179.950, 25.000],
    ["M9", 167.450, 125.000], ["M9", 179.950, 125.000], ["M9", 167.450, 225.000], ["M9", 179.950, 225.000],
    ["M9", 167.450, 325.000], ["M9", 179.950, 325.000], ["M9", 167.450, 425.000], ["M9", 179.950, 425.000],
    ["M9", 217.450, 75.000], ["M9", 229.950, 75.000], ["M9", 217.450, 175.000], ["M9", 229.950, 175.000],
    ["M9", 217.450, 275.000], ["M9", 229.950, 275.000], ["M9", 217.450, 375.000], ["M9", 229.950, 375.000],
    ["M9", 267.450, 25.000], ["M9", 279.950, 25.000], ["M9", 267.450, 125.000], ["M9", 279.950, 125.000],
    ["M9", 267.450, 225.000], ["M9", 279.950, 225.000], ["M9", 267.450, 325.000], ["M9", 279.950, 325.000],
    ["M9", 267.450, 425.000], ["M9", 279.950, 425.000], ["M9", 317.450, 75.000], ["M9", 329.950, 75.000],
    ["M9", 317.450, 175.000], ["M9", 329.950, 175.000], ["M9", 317.450, 275.000], ["M9", 329.950, 275.000],
    ["M9", 317.450, 375.000], ["M9", 329.950, 375.000], ["M9", 367.450, 25.000], ["M9", 379.950, 25.000],
    ["M9", 367.450, 125.000], ["M9", 379.950, 125.000], ["M9", 367.450, 225.000], ["M9", 379.950, 225.000],
    ["M9", 367.450, 325.000], ["M9", 379.950, 325.000], ["M9", 367.450, 425.000], ["M9", 379.950, 425.000],
]
