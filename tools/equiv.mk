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

# -----------------------------------------------------------------------------
# RTL against the frozen RTL
# -----------------------------------------------------------------------------

# The RTL of a level is proved equal to that of the RTL freeze with the later
# fixes applied, with every clock gate taken as the enable of its registers
# and scan held off. Yosys writes the present RTL as generic gates for the
# checker.
EQUIV_FROZEN         ?= b2d3807
EQUIV_FROZEN_FIXES   ?= 29e1901
EQUIV_ELABORATE_TOOL  = yosys
EQUIV_RTL_SCRIPTS     = $(PROJECT)/tools/equiv.mk $(PROJECT)/tools/equiv_rtl.tcl
EQUIV_RTL_LEVELS      = $(or $(LEVEL),$(LEVELS))

# Known-bad case: the egress output gate opens whenever the output entry is
# free, rather than only when a beat loads into it
EQUIV_RTL_BAD_FILE = rtl/pipe/pipe_egress.v
EQUIV_RTL_BAD_FROM = .enable      (output_load)
EQUIV_RTL_BAD_TO   = .enable      (output_free)

# $(1) level, $(2) RTL files, $(3) Liberty files, $(4) black boxes,
# $(5) clocks, $(6) work folder, $(7) case name, $(8) expected verdict,
# $(9) edited file, $(10) text replaced, $(11) its replacement
define run_rtl_equivalence
	EQUIV_TOP=$(1) EQUIV_RTL="$(2)" EQUIV_LIBS="$(3)" EQUIV_BLACKBOXES="$(4)" \
	EQUIV_CLOCKS="$(5)" EQUIV_DIR=$(6) EQUIV_CASE=$(7) EQUIV_EXPECT=$(8) \
	EQUIV_EDIT_FILE="$(9)" EQUIV_EDIT_FROM="$(10)" EQUIV_EDIT_TO="$(11)" \
	EQUIV_PROJECT=$(PROJECT) EQUIV_FROZEN=$(EQUIV_FROZEN) EQUIV_FROZEN_FIXES="$(EQUIV_FROZEN_FIXES)" EQUIV_SCAN_ENABLE="$(SCAN_ENABLE)" \
	EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_THREADS=$(NUM_CORES) \
	EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_REF_TOOL=$(SYNTH_TOOL) EQUIV_ELABORATE_TOOL=$(EQUIV_ELABORATE_TOOL) \
	  tclsh $(PROJECT)/tools/equiv_rtl.tcl
endef

define equiv_rtl_rules
$(BUILD)/equiv_rtl/$(1)/rtl.pass: $$($(1)_RTL) $(EQUIV_RTL_SCRIPTS) FORCE
	$$(call run_rtl_equivalence,$(1),$$($(1)_RTL),$$(CORNER_LIBS_slow) $$($(1)_MACRO_LIBS),$$($(1)_BLACKBOXES), \
	    $$($(1)_CLOCKS),$(BUILD)/equiv_rtl/$(1)/rtl,rtl,equivalent)
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rtl_rules,$(level))))

$(BUILD)/equiv_rtl/tte_pipe/bad.fail: $(tte_pipe_RTL) $(EQUIV_RTL_SCRIPTS) FORCE
	$(call run_rtl_equivalence,tte_pipe,$(tte_pipe_RTL),$(CORNER_LIBS_slow) $(tte_pipe_MACRO_LIBS),, \
	    $(tte_pipe_CLOCKS),$(BUILD)/equiv_rtl/tte_pipe/bad,bad,different, \
	    $(EQUIV_RTL_BAD_FILE),$(EQUIV_RTL_BAD_FROM),$(EQUIV_RTL_BAD_TO))
	touch $@

.PHONY: equiv_rtl equiv_rtl_bad
equiv_rtl: $(foreach level,$(EQUIV_RTL_LEVELS),$(BUILD)/equiv_rtl/$(level)/rtl.pass)

equiv_rtl_bad: $(BUILD)/equiv_rtl/tte_pipe/bad.fail
