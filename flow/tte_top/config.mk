# =============================================================================
# config.mk : top level layout settings
# =============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT)/flow/common/platform.mk

export DESIGN_NAME     = tte_top
export DESIGN_NICKNAME = tte_top

# -----------------------------------------------------------------------------
# Netlist, constraints and macros
# -----------------------------------------------------------------------------

export VERILOG_FILES       = $(PROJECT)/build/tte_top/synth/tte_top.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE            = $(PROJECT)/constraints/tte_top.sdc

# The pipes by their own views, one for each corner
PIPE_VIEWS             = $(PROJECT)/build/tte_pipe/abstract
export MACRO_LIBS      = $(KIT_LIBS)/fakeram7_256x256.lib
export SLOW_LIB_FILES += $(PIPE_VIEWS)/tte_pipe_slow.lib
export FAST_LIB_FILES += $(PIPE_VIEWS)/tte_pipe_fast.lib
# The pipes' GDS is merged into the top's. The register files inside it and
# the banks have no GDS.
export ADDITIONAL_GDS  = $(PROJECT)/build/tte_pipe/final.gds
export GDS_ALLOW_EMPTY = fake.*

# The banks as the kit draws them, and the pipe abstract
export ADDITIONAL_LEFS = $(KIT_LEFS)/fakeram7_256x256.lef $(PIPE_VIEWS)/tte_pipe.lef

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline from the block sizes, pipes, banks and pins by query, scan swap,
# then the fences of the table units
export PRE_FLOORPLAN_TCL   = $(PROJECT)/flow/tte_top/outline.tcl
export FOOTPRINT_TCL       = $(PROJECT)/flow/tte_top/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/tte_top/regions.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08

export PDN_TCL = $(PROJECT)/flow/tte_top/pdn.tcl

# Signals on M2 to M7, with M8 and M9 left to the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The top's logic stands in fences sized to fill about 55%, and spreads to
# this density within each, which leaves room for repair.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export SCAN_CHAINS           = 4
export SCAN_FIRST_PORT       = 32
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(PROJECT)/flow/tte_top/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The pipes stay on the tree, balanced by the clock latency of their views,
# while the banks' clock pins hang on the register tree
export PRE_CTS_TCL     = $(PROJECT)/flow/common/cts_setup.tcl
export CTS_TREE_BLOCKS = tte_pipe
export CTS_ARGS        = -sink_clustering_enable -repair_clock_nets -max_slew 50 -max_skew 30 $(CLOCK_TREE_ARGS)

# The pipes' clock pins are set back behind the tree until the setup slack
# into and out of each pipe is even (runs 018 to 025), as long as the stream
# inputs keep the hold margin without hold buffers (runs 035 to 039)
export BLOCK_CLOCK_DELAY_TCL    = $(PROJECT)/flow/tte_top/block_clock_delay.tcl
export BLOCK_CLOCK_BUFFER       = BUFx2_ASAP7_75t_SL
export BLOCK_CLOCK_PIN          = core_clk
export BLOCK_CLOCK_STREAM_PORTS = rx*_tdata[*] rx*_tkeep[*] rx*_tlast rx*_tuser[*] rx*_tvalid tx*_tready
export BLOCK_CLOCK_HOLD_MARGIN  = 0

# Registers at the ports with budgets (the test inputs are static in every
# mode) may lie 5% of the period, 33.9 ps, from the mean clock arrival. One
# more than 20 ps after it by the tree stage's estimate is moved one tree
# level up.
# On extracted wires before the routed repair, one more than 25 ps after it
# is moved one tree level up, which leaves 8.9 ps for sign-off's extraction.
export PORT_REGISTER_CLOCK_TCL   = $(PROJECT)/flow/common/port_register_clock.tcl
export PORT_REGISTER_PORTS       = rx* tx* reg_* mbist_done mbist_fail
export PORT_REGISTER_SKEW        = 20
export PORT_REGISTER_ROUTED_SKEW = 25
export PORT_REGISTER_BUFFER      = BUFx2_ASAP7_75t_SL
export PORT_REGISTER_MOVE_LATE   = 1

# Repair waits for the constraints to be read again behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/common/cts.tcl
export LEVEL_SDC              = $(PROJECT)/constraints/tte_top.sdc

# Placement wires foretold the stream inputs' hold 10 to 15 ps worse than
# the extracted routes gave it, so only clear misses get hold buffers before
# routing (runs 035 and 036). Those ends are padded past the margin, in RVT.
# Mending them only to the margin left more ends to the routed repair, whose
# SLVT buffers give less hold each: 3,856 hold buffers at -10 ps and 5,453
# at -3 ps, against 3,484 with the padding (record of run 052).
export HOLD_SLACK_MARGIN      = -10
export TREE_HOLD_MISSED_ONLY  = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/tte_top/route_layers.tcl

# Setup is repaired on the global routes without the design repair
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/common/grt_repair.tcl
export GRT_REPAIR_DESIGN       = 0

# Repair on the extracted routes, in rounds that are routed and extracted
# again, the only hold repair after the tree. Its buffers are SLVT, whose
# delay grows about 1.5 times from the fast corner to the slow one, against
# 2.6 times in RVT, so that hold buffers on the stream inputs cost their
# setup less. Hold is mended only at ends under the margin, so the margin
# must cover what the flow's figure leaves out: sign-off read hold up to
# 4.2 ps below the flow's figure (run 044), and flat timing read a stream
# input of the pipes 5.2 ps below sign-off's figure, which times the pipes
# by their views (run 049). At 8 ps the top held 6.3 ps by flat timing on a
# copy of run 049 as the repair found it, and at 10 ps the added buffers
# cost 2.6 ps of setup.
#
# On the kit's bank view the third round still gained 4 ps of setup (run
# 046), so the top takes a fourth.
export ROUTED_REPAIR_ROUNDS = 4
export ROUTED_SETUP_MARGIN  = 5
export ROUTED_HOLD_MARGIN   = 8
export ROUTED_REPAIR_DESIGN = 1
export ROUTED_SETUP_TCL     = $(PROJECT)/flow/common/routed_setup.tcl
export ROUTED_DONT_USE      = BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L

# Behind the repair, cells off the clock network with 60 ps of setup slack
# step one Vt slower (SLVT to LVT, LVT to RVT, in two steps), and any whose
# paths then fall under 30 ps go back.
# The margins cover the difference between the flow's extraction and
# sign-off's on the stream inputs, up to 20 ps.
export VT_RECOVER_TCL   = $(PROJECT)/flow/common/vt_recover.tcl
export VT_RECOVER_SLACK = 60
export VT_RECOVER_KEEP  = 30

# Last, ends that the full extraction puts under the hold margin plus a guard
# take one SLVT buffer each (the routed repair's working extraction read up
# to 0.1 ps more hold than the full one). An end must have 50 ps of setup,
# so that 30 ps stay behind a buffer of up to 20 ps at the slow corner, as
# for Vt recovery: at 30 ps the tightest stream input kept 18 ps (run 055b).
export ROUTED_HOLD_ECO_TCL   = $(PROJECT)/flow/common/routed_hold_eco.tcl
export ROUTED_ECO_GUARD      = 0.5
export ROUTED_ECO_SETUP_KEEP = 50
export ROUTED_ECO_BUFFER     = BUFx2_ASAP7_75t_SL

# Fillers fill every row, blockages included
export PRE_FILLCELL_TCL = $(PROJECT)/flow/common/fill_setup.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -verbose

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/tte_top/final_setup.tcl
