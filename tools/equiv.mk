# =============================================================================
# equiv.mk : commands of the equivalence checker
# =============================================================================

EQUIV_TOOL    = eqcheck
EQUIV_BUDGET  = 600
EQUIV_SCRIPTS = $(PROJECT)/tools/equiv.mk $(PROJECT)/tools/equiv.tcl \
                $(PROJECT)/tools/equiv_netlist.tcl $(PROJECT)/tools/equiv_stages.tcl

# -----------------------------------------------------------------------------
# Hints
# -----------------------------------------------------------------------------

# The flow's synthesis recipe runs again under a wrapper that also writes the
# inner stages, which the checker takes as hints. Without them the pipe was
# left undecided after 845 s.
# $(1) level, $(2) RTL files, $(3) macro Liberty, $(4) LEF files,
# $(5) black boxes, $(6) work folder
define run_stage_synthesis
	rm -rf $(6)/inputs/stages
	mkdir -p $(6)/inputs
	$(let SYNTH_TOOL,EQUIV_STAGES=$(6)/inputs/stages $(SYNTH_TOOL) $(PROJECT)/tools/equiv_stages.tcl, \
	    $(call run_synthesis,$(1),$(2),$(3),$(4),$(5),$(6)/synth))
	@cmp -s $(6)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v \
	  || echo "equiv: $(1) synthesized again differs from the flow's netlist, so the hints fit less"
endef

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# $(1) level, $(2) RTL files, $(3) Liberty files, $(4) black boxes,
# $(5) clocks, $(6) netlist, $(7) work folder, $(8) case name,
# $(9) expected verdict (equivalent or different)
define run_equivalence
	EQUIV_TOP=$(1) EQUIV_RTL="$(2)" EQUIV_LIBS="$(3)" EQUIV_BLACKBOXES="$(4)" \
	EQUIV_CLOCKS="$(5)" EQUIV_NETLIST=$(6) EQUIV_DIR=$(7) EQUIV_CASE=$(8) EQUIV_EXPECT=$(9) \
	EQUIV_SCAN_OUTPUTS="$(SCAN_OUTPUTS)" EQUIV_SCAN_ENABLE="$(SCAN_ENABLE)" \
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(NUM_CORES) \
	EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_REF_TOOL=$(SYNTH_TOOL) \
	  tclsh $(PROJECT)/tools/equiv.tcl
endef

# $(1) netlist, $(2) copy in which the gate before register $(3) becomes
# its dual
define mutate_netlist
	mkdir -p $(dir $(2))
	tclsh $(PROJECT)/tools/equiv_mutant.tcl $(1) $(2) $(3)
endef
