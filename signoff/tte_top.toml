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

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/sram/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/sram/fakeregfile_32x46.v"]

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
from     = ["u_regs.u_port.request_q", "u_regs.u_port.core_ack_q", "u_core_reset.stage2_q", "u_reg_reset.stage2_q"]
gated_by = ["u_regs.u_port.u_core_alive_sync.stage2_q", "u_regs.u_port.u_register_alive_sync.stage2_q"]
reason   = "request and acknowledge levels of the register port handshake, and each reset carried into the other domain"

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
# power is the specification's figure, at one access a cycle.
[power]
macro_mw.fakeram7_256x256 = 6.0
sources.VDD = [
    ["M9", 18.580, 25.000], ["M9", 31.080, 25.000], ["M9", 18.580, 125.000], ["M9", 31.080, 125.000],
    ["M9", 18.580, 225.000], ["M9", 31.080, 225.000], ["M9", 18.580, 325.000], ["M9", 31.080, 325.000],
    ["M9", 18.580, 425.000], ["M9", 31.080, 425.000], ["M9", 68.580, 75.000], ["M9", 81.080, 75.000],
    ["M9", 68.580, 175.000], ["M9", 81.080, 175.000], ["M9", 68.580, 275.000], ["M9", 81.080, 275.000],
    ["M9", 68.580, 375.000], ["M9", 81.080, 375.000], ["M9", 118.580, 25.000], ["M9", 131.080, 25.000],
    ["M9", 118.580, 125.000], ["M9", 131.080, 125.000], ["M9", 118.580, 225.000], ["M9", 131.080, 225.000],
    ["M9", 118.580, 325.000], ["M9", 131.080, 325.000], ["M9", 118.580, 425.000], ["M9", 131.080, 425.000],
    ["M9", 168.580, 75.000], ["M9", 181.080, 75.000], ["M9", 168.580, 175.000], ["M9", 181.080, 175.000],
    ["M9", 168.580, 275.000], ["M9", 181.080, 275.000], ["M9", 168.580, 375.000], ["M9", 181.080, 375.000],
    ["M9", 218.580, 25.000], ["M9", 231.080, 25.000], ["M9", 218.580, 125.000], ["M9", 231.080, 125.000],
    ["M9", 218.580, 225.000], ["M9", 231.080, 225.000], ["M9", 218.580, 325.000], ["M9", 231.080, 325.000],
    ["M9", 218.580, 425.000], ["M9", 231.080, 425.000], ["M9", 268.580, 75.000], ["M9", 281.080, 75.000],
    ["M9", 268.580, 175.000], ["M9", 281.080, 175.000], ["M9", 268.580, 275.000], ["M9", 281.080, 275.000],
    ["M9", 268.580, 375.000], ["M9", 281.080, 375.000], ["M9", 318.580, 25.000], ["M9", 331.080, 25.000],
    ["M9", 318.580, 125.000], ["M9", 331.080, 125.000], ["M9", 318.580, 225.000], ["M9", 331.080, 225.000],
    ["M9", 318.580, 325.000], ["M9", 331.080, 325.000], ["M9", 318.580, 425.000], ["M9", 331.080, 425.000],
    ["M9", 368.580, 75.000], ["M9", 381.080, 75.000], ["M9", 368.580, 175.000], ["M9", 381.080, 175.000],
    ["M9", 368.580, 275.000], ["M9", 381.080, 275.000], ["M9", 368.580, 375.000], ["M9", 381.080, 375.000],
]
sources.VSS = [
    ["M9", 29.080, 75.000], ["M9", 29.080, 175.000], ["M9", 29.080, 275.000], ["M9", 29.080, 375.000],
    ["M9", 79.080, 25.000], ["M9", 79.080, 125.000], ["M9", 79.080, 225.000], ["M9", 79.080, 325.000],
    ["M9", 79.080, 425.000], ["M9", 129.080, 75.000], ["M9", 129.080, 175.000], ["M9", 129.080, 275.000],
    ["M9", 129.080, 375.000], ["M9", 179.080, 25.000], ["M9", 179.080, 125.000], ["M9", 179.080, 225.000],
    ["M9", 179.080, 325.000], ["M9", 179.080, 425.000], ["M9", 229.080, 75.000], ["M9", 229.080, 175.000],
    ["M9", 229.080, 275.000], ["M9", 229.080, 375.000], ["M9", 279.080, 25.000], ["M9", 279.080, 125.000],
    ["M9", 279.080, 225.000], ["M9", 279.080, 325.000], ["M9", 279.080, 425.000], ["M9", 329.080, 75.000],
    ["M9", 329.080, 175.000], ["M9", 329.080, 275.000], ["M9", 329.080, 375.000], ["M9", 379.080, 25.000],
    ["M9", 379.080, 125.000], ["M9", 379.080, 225.000], ["M9", 379.080, 325.000], ["M9", 379.080, 425.000],
]
