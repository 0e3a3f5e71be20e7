# =============================================================================
# tte_pipe.toml : receive pipe sign-off configuration
# =============================================================================

include = "signoff/tte_pipe.limits.toml"
design  = "designs/tte_pipe.json"

[files]
synth = "build/tte_pipe/synth/tte_pipe.v"
def   = "build/tte_pipe/final.def"
gds   = "build/tte_pipe/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tte_pipe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tte_pipe.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tte_pipe.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The top's stream budgets plus its port buffer, the channel wire and the
# clock allowance (specification, section 4.1)
[[timing.port]]
name      = "rx*"
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = "tx*"
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Registered on both sides of the boundary, half a period each
[[timing.port]]
name      = ["core_rst_n", "lk_*", "cfg_*", "ev_*", "mbist_done", "mbist_fail", "mbist_result*"]
input_ns  = [0.0, 0.339]
output_ns = [0.0, 0.339]

# Chain ends, half a period in every mode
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
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's register file views, with Liberty copies whose power the
# specification's figures replace
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/sram/fakeregfile_128x64.v"]
lib   = { typical = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/sram/fakeregfile_32x46.v"]
lib   = { typical = "build/lib/fakeregfile_32x46.lib" }

# The bench builds the whole top around the pipe, banks included
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/sram/fakeram7_256x256.v"]
lib   = { typical = "build/lib/fakeram7_256x256.lib" }

# -----------------------------------------------------------------------------
# Inputs that the design does not read
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["rx_tuser[1]", "rx_tuser[2]", "rx_tuser[3]", "rx_tuser[4]", "rx_tuser[5]", "rx_tuser[6]",
          "rx_tuser[7]", "rx_tuser[8]", "rx_tuser[9]", "rx_tuser[10]", "rx_tuser[11]", "rx_tuser[12]",
          "rx_tuser[13]", "rx_tuser[14]", "rx_tuser[15]", "test_mode"]
reason = "rx_tuser bits 15 to 1 are reserved and ignored (specification, section 6.1); test_mode selects no logic in the pipe, whose clock gates take their test enable from scan_en (section 12.1)"

# -----------------------------------------------------------------------------
# Logic added by the layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Committed hand-off views
# -----------------------------------------------------------------------------

# Each must equal the view that make handoff writes from the same layout.
# The excerpts of the IR check and of the sign-off report are not listed,
# because they are written from a sign-off run and cannot be built before
# it, and neither is the manifest, which names the commit it was built from.

[[rebuilt]]
committed = "handoff/tte_pipe.lef"
built     = "build/handoff/tte_pipe/tte_pipe.lef"

[[rebuilt]]
committed = "handoff/tte_pipe_slow.lib"
built     = "build/handoff/tte_pipe/tte_pipe_slow.lib"

[[rebuilt]]
committed = "handoff/tte_pipe_typical.lib"
built     = "build/handoff/tte_pipe/tte_pipe_typical.lib"

[[rebuilt]]
committed = "handoff/tte_pipe_fast.lib"
built     = "build/handoff/tte_pipe/tte_pipe_fast.lib"

[[rebuilt]]
committed = "handoff/tte_pipe_func.sdc"
built     = "build/handoff/tte_pipe/tte_pipe_func.sdc"

[[rebuilt]]
committed = "handoff/tte_pipe_shift.sdc"
built     = "build/handoff/tte_pipe/tte_pipe_shift.sdc"

[[rebuilt]]
committed = "handoff/tte_pipe_mbist.sdc"
built     = "build/handoff/tte_pipe/tte_pipe_mbist.sdc"

[[rebuilt]]
committed = "handoff/tte_pipe_pins.csv"
built     = "build/handoff/tte_pipe/tte_pipe_pins.csv"

[[rebuilt]]
committed = "handoff/tte_pipe_timing.txt"
built     = "build/handoff/tte_pipe/tte_pipe_timing.txt"

[[rebuilt]]
committed = "handoff/tte_pipe_area.txt"
built     = "build/handoff/tte_pipe/tte_pipe_area.txt"

[[rebuilt]]
committed = "handoff/tte_pipe_scan_chains.txt"
built     = "build/handoff/tte_pipe/tte_pipe_scan_chains.txt"

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------

# SRAM power is the specification's figure, at one access a cycle, in place
# of the kit's Liberty power, which the run-time views (flow/macro_power_view.py)
# leave out
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46  = 1.0
