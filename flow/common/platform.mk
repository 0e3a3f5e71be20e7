# =============================================================================
# platform.mk : kit, corners and cells shared by both levels
# =============================================================================

export PLATFORM = asap7

# Synthesis maps to LVT and RVT. Layout may also swap cells of late paths to
# SLVT, which stays well under the specification's 32% of cells.
SYNTH_VT            = LVT RVT
export ASAP7_USE_VT = LVT RVT SLVT

PLATFORM_HOME = $(FLOW_HOME)/platforms/asap7
KIT_LIBS      = $(PLATFORM_HOME)/lib/NLDM
KIT_LEFS      = $(PLATFORM_HOME)/lef

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Slow for setup, fast for hold. The macros have one view, used at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Flops stay in the DFFHQN family, whose scan twin is SDFH. Clock gates come
# from the wrapper only. The kit's smallest cells are left out, as stock, and
# so is FAx1, the only full adder, whose weak outputs set the checksum paths.
DONT_USE_COMMON = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* FAx1_ASAP7*

# The router's last violations sat under clusters of seven- and eight-input
# cells in the lanes' header multiplexers, whose pins it could not all reach.
# The AO33x and OA33x cells stay in use: patterns for them with a bracket
# class matched no cell, and the layouts of runs 009 to 029 hold them.
WIDE_INPUT_CELLS = AO322x* OA222x* AO222x* AND5x* OR5x*
DONT_USE_COMMON += $(addsuffix _ASAP7*,$(WIDE_INPUT_CELLS))
SYNTH_DONT_USE  = $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE = $(DONT_USE_COMMON) SDFL*

# Clock trees are built of SLVT buffers. With the platform's RVT buffers the
# pipe's tree took 416 ps at the slow corner, and the top, whose registers
# wait for the pipes' registers, 690 ps. The clock derate of sign-off costs
# port paths a tenth of that latency.
CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
CLOCK_TREE_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL

# Buffers that repair puts on long clock wires
export CLOCK_WIRE_BUFFER = BUFx12f_ASAP7_75t_SL

# Slew at any load of a tree net, by the placement estimate at the slow
# corner, above which the net is mended (ps), for nets with register or
# block loads and for nets between tree cells. The clock-pin limit is 60 ps
# at the typical corner. The tree builder aims at 50 ps at the registers,
# and their routed slew stayed under the estimate. On nets between tree
# cells, without the tree's spacing rule, the routed slew came out 8 to 10 ps
# above it, and 25 ps on one net (run 042).
export CLOCK_NET_SLEW   = 52
export CLOCK_TRUNK_SLEW = 44

# Farthest that such a copy may stand from the driver of its input net (um)
export CLOCK_COPY_REACH = 45

# Slew at any load of a clock net, extracted after detailed routing at the
# slow corner, above which the net is mended on the routed layout (ps). It
# stands for the limit of 60 ps at the typical corner, since tree nets read
# 1.17 times as much at the slow corner (pipe, run 054). In run 054 every
# clock net but one read at most 59 ps there, and one detoured net 114 ps.
export CLOCK_ROUTED_SLEW = 70
export CLOCK_NETS_TCL   = $(PROJECT)/flow/common/clock_nets.tcl

# Procedures on the registers at the ports with budgets
export PORT_REGISTERS_TCL = $(PROJECT)/flow/common/port_registers.tcl
