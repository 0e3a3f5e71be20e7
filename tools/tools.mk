# =============================================================================
# tools.mk : commands of the synthesis and layout tools
# =============================================================================

SYNTH_TOOL  = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_EFFORT = medium

# $(1) level, $(2) RTL files, $(3) macro Liberty, $(4) LEF files,
# $(5) black boxes, $(6) output folder
define run_synthesis
	mkdir -p $(6)
	SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(6) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_MACRO_LIBS="$(3)" SYNTH_LEFS="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_RTL="$(2)" SYNTH_SDC=$(PROJECT)/constraints/$(1).sdc \
	$(SYNTH_TOOL) $(PROJECT)/tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || (tail -20 $(6)/synth.log; false)
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The flow of the open tools runs on the layout tool, which reads their
# commands and scripts. The routed layout is repaired on extracted wires by
# the layout tool's own command, in the hook after detailed routing.
# The repair's option that mends hold only at ends under the margin, which
# a level may ask for behind the tree (TREE_HOLD_MISSED_ONLY). By default the
# repair also pads ends that meet the margin.
HOLD_MISSED_ONLY_ARGS = -hold_missed_only

ORFS_TOOLS = OPENROAD_EXE=$(LAYOUT_TOOL) POST_DETAIL_ROUTE_TCL=$(PROJECT)/tools/routed_repair.tcl \
    HOLD_MISSED_ONLY_ARGS=$(HOLD_MISSED_ONLY_ARGS)

# $(1) script, $(2) log, with the settings in the environment
define layout_session
	$(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1 \
	  || (tail -20 $(2); false)
endef

# -----------------------------------------------------------------------------
# Log excerpts
# -----------------------------------------------------------------------------

# Cells, registers, area and the estimated slack of a synthesis
define synthesis_summary
	@grep -E "^(cells|registers|area|worst slack)" $(1)/results.txt
	@grep -h "FLOW-040" $(1)/synth.log || true
endef

# The router's final congestion table and its verdict on the tightest area
define congestion_summary
	sed -n '/GRT-0096/,/^Total/p;/GRT-9010/p;/GRT-9011/p;/GRT-0018/p' $(1) > $(2)
endef

# The last slack figures that a repair printed
define repair_summary
	@grep -E "^(worst slack|tns) (max|min)" $(1) | tail -4
endef
