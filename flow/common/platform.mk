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
SYNTH_DONT_USE  = $(DONT_USE_COMMON) SDF*
LAYOUT_DONT_USE = $(DONT_USE_COMMON) SDFL*
