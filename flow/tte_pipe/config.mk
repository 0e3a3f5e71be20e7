# =============================================================================
# config.mk : receive pipe layout settings
# =============================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT)/flow/common/platform.mk

export DESIGN_NAME     = tte_pipe
export DESIGN_NICKNAME = tte_pipe

# -----------------------------------------------------------------------------
# Netlist, constraints and macros
# -----------------------------------------------------------------------------

export VERILOG_FILES       = $(PROJECT)/build/tte_pipe/synth/tte_pipe.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE            = $(PROJECT)/constraints/tte_pipe.sdc

export MACRO_LIBS      = $(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(KIT_LEFS)/fakeregfile_128x64.lef $(KIT_LEFS)/fakeregfile_32x46.lef
export GDS_ALLOW_EMPTY = fakeregfile.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline from the netlist at 66%, pins by plan, macros by query, scan swap
export PRE_FLOORPLAN_TCL   = $(PROJECT)/flow/tte_pipe/outline.tcl
export FOOTPRINT_TCL       = $(PROJECT)/flow/tte_pipe/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/tte_pipe/macros.tcl

# Rows and cells keep 1 um from macros, and the pin channels get blockages
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08

export POST_TAPCELL_TCL = $(PROJECT)/flow/tte_pipe/channels.tcl
export PDN_TCL          = $(PROJECT)/flow/tte_pipe/pdn.tcl

# Signals on M2 to M5, with M6 left to the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The cells fill 78% of the free rows. A target density of 0.83 let the
# placer pack the lanes' header registers to 85-99% of every 10 um square,
# where the detailed router left over 600 violations. At 0.80 the cells spread
# evenly, and swelling for routability may raise no square beyond 82%.
export PLACE_DENSITY          = 0.80
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.9 -routability_max_density 0.82

# Free sites beside the many-input cells, in every step that places cells
export PLACEMENT_PADDING_TCL = $(PROJECT)/flow/tte_pipe/padding.tcl
export PRE_GLOBAL_PLACE_TCL  = $(PLACEMENT_PADDING_TCL)
export PRE_DETAIL_PLACE_TCL  = $(PLACEMENT_PADDING_TCL)

# Chains are stitched by location once the cells have rough places
export SCAN_CHAINS           = 8
export SCAN_FIRST_PORT       = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/place_repair.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Clock wires on M5 and the macro clock pins on the register tree. Slew is
# aimed under the sign-off limit of 60 ps at the slow corner, and skew is held
# within the 30 ps that the port registers are allowed from the mean.
export PRE_CTS_TCL = $(PROJECT)/flow/common/cts_setup.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -max_slew 50 -max_skew 30 $(CLOCK_TREE_ARGS)

# Chains are regrouped by clock leaf behind the tree, before hold repair
export SCAN_REORDER_TCL = $(PROJECT)/flow/common/scan_reorder.tcl
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Repair waits for the constraints to be read again behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/common/cts.tcl

# Registers at the ports with budgets may lie 5% of the period, 33.9 ps,
# from the mean clock arrival. One more than 20 ps before it by the tree
# stage's estimate gets SLVT buffers of its own on its clock pin. The chain
# ends have budgets in func and mbist too.
# On extracted wires before the routed repair, one more than 25 ps after it
# is moved one tree level up, which leaves 8.9 ps for sign-off's extraction.
export PORT_REGISTER_CLOCK_TCL   = $(PROJECT)/flow/common/port_register_clock.tcl
export PORT_REGISTER_PORTS       = rx* tx* lk_* cfg_* ev_* core_rst_n mbist_done mbist_fail mbist_result* scan_in* scan_out*
export PORT_REGISTER_MOVE_LATE   = 0
export PORT_REGISTER_SKEW        = 20
export PORT_REGISTER_ROUTED_SKEW = 25
export PORT_REGISTER_BUFFER      = BUFx2_ASAP7_75t_SL
export LEVEL_SDC              = $(PROJECT)/constraints/tte_pipe.sdc

# Behind the tree, hold is mended only at ends under the routed repair's
# margin, without padding ends that meet it. On the final layout of run 050
# the placement estimate read hold within 2.2 ps of sign-off's extraction at
# 90% of the ends under 30 ps, so the estimate is taken at that margin. At
# 6 ps (the margin less the 1.4 ps by which extraction read hold better at
# 95% of the ends) the routed repair of the clock-gated pipe ended at 5.9 ps
# and left five router violations at a register file pin, and at 10 ps with
# padding it took 375 more hold buffers (record of run 053).
export HOLD_SLACK_MARGIN      = 8
export TREE_HOLD_MISSED_ONLY  = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/tte_pipe/route_layers.tcl

# Slew and setup are repaired on the global routes, hold on the extracted
# routes only
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/common/grt_repair.tcl
export GRT_REPAIR_DESIGN       = 1

# The register file pins beside its supply bars are reached along M4 only
export MACRO_ACCESS_TCL     = $(PROJECT)/flow/common/macro_pin_access.tcl
export MACRO_ACCESS_MASTERS = fakeregfile_128x64
export MACRO_ACCESS_LAYERS  = V4 M5

# Repair on the extracted routes, in rounds that are routed and extracted
# again. The setup margin keeps the block's timing views at the period.
export ROUTED_REPAIR_ROUNDS = 4
export ROUTED_SETUP_MARGIN  = 5
export ROUTED_HOLD_MARGIN   = 8
export ROUTED_REPAIR_DESIGN = 1
export ROUTED_SETUP_TCL     = $(PROJECT)/flow/common/routed_setup.tcl

# Behind the repair, cells off the clock network with 60 ps of setup slack
# step one Vt slower, as at the top, and any whose paths then fall under
# 30 ps go back
export VT_RECOVER_TCL   = $(PROJECT)/flow/common/vt_recover.tcl
export VT_RECOVER_SLACK = 60
export VT_RECOVER_KEEP  = 30

# Fillers fill every row, blockages included
export PRE_FILLCELL_TCL = $(PROJECT)/flow/common/fill_setup.tcl

# The last crowded edges are a track over the reserve, with free tracks left
# in it, and the router's own check finds that the design will route. Global
# routing goes on with them, and global_route.txt prints what is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -verbose -allow_congestion
