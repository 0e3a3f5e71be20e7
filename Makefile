# =============================================================================
# Makefile : Zakynthos-TTE build
# =============================================================================

PROJECT   := $(CURDIR)
BUILD     := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

include flow/common/platform.mk
include tools/tools.mk

# Extraction of routed wires, shared by the routed scripts and checks
export EXTRACTION_TCL := $(PROJECT)/tools/extraction.tcl

LEVELS = tte_pipe tte_top

.PHONY: all synth floorplan place cts global_route route routed_timing final abstract pictures congestion early check test model clean ci
all: place pictures

# =============================================================================
# Sources and libraries
# =============================================================================

PIPE_RTL = $(sort $(wildcard $(PROJECT)/rtl/common/*.v $(PROJECT)/rtl/pipe/*.v))
TOP_RTL  = $(sort $(wildcard $(PROJECT)/rtl/common/*.v $(PROJECT)/rtl/pipe/*.v $(PROJECT)/rtl/top/*.v))

VT_TAG = $(patsubst %VT,%,$(1))

# Flops are synthesized in a view that gives DFFHQN its scan twin's area and
# timing, because the swap comes after the floorplan
SCAN_VIEWS = $(foreach vt,$(SYNTH_VT),$(BUILD)/lib/seq_$(vt)_ss_scan.lib)

SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT), \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(BUILD)/lib/seq_$(vt)_ss_scan.lib)

CELL_LEFS = $(KIT_LEFS)/asap7_tech_1x_201209.lef \
    $(foreach vt,$(ASAP7_USE_VT),$(KIT_LEFS)/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
SYNTH_LEFS = $(KIT_LEFS)/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VT),$(KIT_LEFS)/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)

# Run-time Liberty views of the memories without power, so that sign-off's
# power and IR take the requirements' figures alone
POWER_VIEWS = $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x256,$(BUILD)/lib/$(macro).lib)

$(POWER_VIEWS): $(BUILD)/lib/%.lib: $(PROJECT)/flow/macro_power_view.py
	mkdir -p $(dir $@)
	python3 $< $(KIT_LIBS)/$*.lib $@

$(BUILD)/lib/seq_%_ss_scan.lib: $(PROJECT)/flow/scan_view.py
	mkdir -p $(dir $@)
	python3 $< $(KIT_LIBS)/asap7sc7p5t_SEQ_$*_SS_nldm_220123.lib $@

# =============================================================================
# Content stamps
# =============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a
# stage runs again only when something that it reads has changed.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Per-level settings
# =============================================================================

tte_pipe_RTL        = $(PIPE_RTL)
tte_pipe_MACRO_LIBS = $(KIT_LIBS)/fakeregfile_128x64.lib $(KIT_LIBS)/fakeregfile_32x46.lib
tte_pipe_MACRO_LEFS = $(KIT_LEFS)/fakeregfile_128x64.lef $(KIT_LEFS)/fakeregfile_32x46.lef
tte_pipe_BLACKBOXES =
tte_pipe_FLOORPLAN  = flow/tte_pipe/outline.tcl flow/tte_pipe/pins.tcl flow/tte_pipe/macros.tcl \
                      flow/tte_pipe/channels.tcl flow/tte_pipe/pdn.tcl flow/common/scan_swap.tcl
tte_pipe_PLACE      = flow/common/scan_stitch.tcl flow/common/place_repair.tcl flow/common/input_buffers.tcl \
                      flow/tte_pipe/padding.tcl
tte_pipe_VIEWS      = $(KIT_LEFS)/fakeregfile_128x64.lef
tte_pipe_LAYERS     = M2-M5
tte_pipe_CTS        = flow/common/cts_setup.tcl flow/common/scan_reorder.tcl flow/common/port_register_clock.tcl
tte_pipe_ROUTE      = flow/tte_pipe/route_layers.tcl flow/common/macro_pin_access.tcl flow/common/fill_setup.tcl \
                      flow/common/grt_repair.tcl flow/common/vt_recover.tcl

tte_top_RTL        = $(TOP_RTL)
tte_top_MACRO_LIBS = $(KIT_LIBS)/fakeram7_256x256.lib
tte_top_MACRO_LEFS = $(KIT_LEFS)/fakeram7_256x256.lef
tte_top_BLACKBOXES = tte_pipe
tte_top_FLOORPLAN  = flow/tte_top/outline.tcl flow/tte_top/floorplan.tcl flow/tte_top/regions.tcl flow/tte_top/pdn.tcl \
                     flow/common/scan_swap.tcl
tte_top_PLACE      = flow/common/scan_stitch.tcl flow/tte_top/port_buffers.tcl flow/common/place_repair.tcl \
                     flow/common/input_buffers.tcl
tte_top_VIEWS      = $(KIT_LEFS)/fakeram7_256x256.lef \
                     $(BUILD)/tte_pipe/abstract/tte_pipe.lef \
                     $(BUILD)/tte_pipe/abstract/tte_pipe_slow.lib \
                     $(BUILD)/tte_pipe/abstract/tte_pipe_typical.lib \
                     $(BUILD)/tte_pipe/abstract/tte_pipe_fast.lib
tte_top_LAYERS     = M2-M7
tte_top_CTS        = flow/common/cts_setup.tcl flow/tte_top/block_clock_delay.tcl flow/common/port_register_clock.tcl
tte_top_ROUTE      = flow/tte_top/route_layers.tcl flow/common/grt_repair.tcl flow/common/fill_setup.tcl \
                     flow/common/vt_recover.tcl flow/common/routed_hold_eco.tcl

COMMON_INPUTS = $(PROJECT)/tools/tools.mk $(PROJECT)/flow/common/platform.mk

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
    NUM_CORES=$(NUM_CORES) $(ORFS_TOOLS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
LOGS    = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base

# =============================================================================
# Stages of one level
# =============================================================================

define level_rules

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(BUILD)/$(1)/stamps/synth.sha: FORCE
	$$(call stamp,$$($(1)_RTL) $(PROJECT)/constraints/$(1).sdc $(PROJECT)/tools/synth.tcl \
	    $(PROJECT)/flow/scan_view.py $(COMMON_INPUTS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.sha $(SCAN_VIEWS) $$(filter $(BUILD)/%,$$($(1)_MACRO_LEFS))
	$$(call run_synthesis,$(1),$$($(1)_RTL),$$($(1)_MACRO_LIBS),$(SYNTH_LEFS) $$($(1)_MACRO_LEFS), \
	    $$($(1)_BLACKBOXES),$(BUILD)/$(1)/synth)
	$$(call synthesis_summary,$(BUILD)/$(1)/synth)

# -----------------------------------------------------------------------------
# Floorplan: outline, pins, macros, scan flops, taps and grid
# -----------------------------------------------------------------------------

$(BUILD)/$(1)/stamps/floorplan.sha: FORCE $(BUILD)/$(1)/synth/$(1).v $$($(1)_VIEWS)
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v $(PROJECT)/flow/$(1)/config.mk \
	    $(PROJECT)/constraints/$(1).sdc $$(addprefix $(PROJECT)/,$$($(1)_FLOORPLAN)) \
	    $$($(1)_VIEWS) $(COMMON_INPUTS))

$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/stamps/floorplan.sha
	mkdir -p $(call RESULTS,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call RESULTS,$(1))/1_2_yosys.v
	cp $(PROJECT)/constraints/$(1).sdc $(call RESULTS,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1)) do-1_synth do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/floorplan.log; false)
	LAYOUT_ODB=$(call RESULTS,$(1))/2_floorplan.odb LAYOUT_DEF=$$@ \
	  $$(call layout_session,$(PROJECT)/flow/common/write_def.tcl,$(BUILD)/$(1)/floorplan_def.log)

# -----------------------------------------------------------------------------
# Placement: global placement, scan stitching, repair and legalization
# -----------------------------------------------------------------------------

$(BUILD)/$(1)/stamps/place.sha: FORCE
	$$(call stamp,$$(addprefix $(PROJECT)/,$$($(1)_PLACE)))

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/floorplan.def $(BUILD)/$(1)/stamps/place.sha
	$(call ORFS,$(1)) do-place > $(BUILD)/$(1)/place.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/place.log; false)
	LAYOUT_ODB=$(call RESULTS,$(1))/3_place.odb LAYOUT_DEF=$$@ \
	  $$(call layout_session,$(PROJECT)/flow/common/write_def.tcl,$(BUILD)/$(1)/placed_def.log)
	cp $(call REPORTS,$(1))/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt
	PLACED_ODB=$(call RESULTS,$(1))/3_place.odb PLACED_SDC=$(call RESULTS,$(1))/3_place.sdc \
	  PLACED_LIBS="$$(CORNER_LIBS_slow) $$($(1)_MACRO_LIBS) $$(filter %_slow.lib,$$($(1)_VIEWS))" \
	  PLACED_RC=$(PLATFORM_HOME)/setRC.tcl REPORT_DIR=$(BUILD)/$(1) \
	  $$(call layout_session,$(PROJECT)/flow/common/report_placed.tcl,$(BUILD)/$(1)/report_placed.log)
	@cat $(BUILD)/$(1)/placed_timing.txt

# -----------------------------------------------------------------------------
# Clock tree: tree, macro clock pins, constraints behind it, repair
# -----------------------------------------------------------------------------

$(BUILD)/$(1)/stamps/cts.sha: FORCE
	$$(call stamp,$(PROJECT)/flow/common/cts.tcl $(PROJECT)/flow/common/report_clocks.tcl \
	    $$(addprefix $(PROJECT)/,$$($(1)_CTS)))

$(BUILD)/$(1)/cts.def: $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/stamps/cts.sha
	$(call ORFS,$(1)) do-cts > $(BUILD)/$(1)/cts.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/cts.log; false)
	LAYOUT_ODB=$(call RESULTS,$(1))/4_cts.odb LAYOUT_DEF=$$@ \
	  $$(call layout_session,$(PROJECT)/flow/common/write_def.tcl,$(BUILD)/$(1)/cts_def.log)
	if [ -f $(call REPORTS,$(1))/scan_chains_cts.txt ]; then \
	  cp $(call REPORTS,$(1))/scan_chains_cts.txt $(BUILD)/$(1)/scan_chains.txt; fi
	$$(call repair_summary,$(call LOGS,$(1))/4_1_cts.log)
	CLOCK_LIBS="$$(CORNER_LIBS_typical) $$($(1)_MACRO_LIBS) $$(filter %_typical.lib,$$($(1)_VIEWS))" \
	CLOCK_ODB=$(call RESULTS,$(1))/4_cts.odb CLOCK_SDC=$(PROJECT)/constraints/$(1).sdc \
	CLOCK_RC=$(PLATFORM_HOME)/setRC.tcl CLOCK_CORNER=typical CLOCK_REPORT=$(BUILD)/$(1)/clocks.txt \
	  $$(call layout_session,$(PROJECT)/flow/common/report_clocks.tcl,$(BUILD)/$(1)/clocks.log)
	@cat $(BUILD)/$(1)/clocks.txt

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------

$(BUILD)/$(1)/stamps/route.sha: FORCE
	$$(call stamp,$(PROJECT)/flow/common/platform.mk $(PROJECT)/tools/routed_repair.tcl $(EXTRACTION_TCL) \
	    $(PROJECT)/flow/common/routed_setup.tcl \
	    $$(addprefix $(PROJECT)/,$$($(1)_ROUTE)))

$(BUILD)/$(1)/global_route.txt: $(BUILD)/$(1)/cts.def $(BUILD)/$(1)/stamps/route.sha
	$(call ORFS,$(1)) do-grt > $(BUILD)/$(1)/global_route.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/global_route.log; false)
	$$(call congestion_summary,$(call LOGS,$(1))/5_1_grt.log,$$@)
	$$(call repair_summary,$(call REPORTS,$(1))/5_global_route.rpt) >> $$@
	@cat $$@

$(BUILD)/$(1)/routed.def: $(BUILD)/$(1)/global_route.txt
	$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/$(1)/route.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/route.log; false)
	LAYOUT_ODB=$(call RESULTS,$(1))/5_route.odb LAYOUT_DEF=$$@ \
	  $$(call layout_session,$(PROJECT)/flow/common/write_def.tcl,$(BUILD)/$(1)/routed_def.log)

# Setup at the slow corner and hold at the fast one on extracted routes, and
# the router's own violation count
$(BUILD)/$(1)/routed_timing.txt: $(BUILD)/$(1)/routed.def $(PROJECT)/flow/common/report_routed.tcl $(EXTRACTION_TCL)
	ROUTED_ODB=$(call RESULTS,$(1))/5_route.odb ROUTED_SDC=$(PROJECT)/constraints/$(1).sdc \
	  ROUTED_LIBS_SLOW="$$(CORNER_LIBS_slow) $$($(1)_MACRO_LIBS) $$(filter %_slow.lib,$$($(1)_VIEWS))" \
	  ROUTED_LIBS_FAST="$$(CORNER_LIBS_fast) $$($(1)_MACRO_LIBS) $$(filter %_fast.lib,$$($(1)_VIEWS))" \
	  ROUTED_RC=$(PLATFORM_HOME)/setRC.tcl ROUTED_RULES=$(PLATFORM_HOME)/rcx_patterns.rules \
	  ROUTED_DRC=$(call REPORTS,$(1))/5_route_drc.rpt REPORT_DIR=$(BUILD)/$(1) \
	  $$(call layout_session,$(PROJECT)/flow/common/report_routed.tcl,$(BUILD)/$(1)/report_routed.log)
	@cat $$@

# -----------------------------------------------------------------------------
# Final layout: metal fill, final report, GDS and the sign-off files
# -----------------------------------------------------------------------------

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/routed.def
	$(call ORFS,$(1)) do-finish do-gds > $(BUILD)/$(1)/final.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/final.log; false)
	cp $(call RESULTS,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $(call RESULTS,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call RESULTS,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	cp $(call RESULTS,$(1))/6_final.def $$@

$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.def ;

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def $(PROJECT)/flow/common/picture.tcl
	PICTURE_LEFS="$(CELL_LEFS) $$($(1)_MACRO_LEFS) $$(filter-out $$($(1)_MACRO_LEFS),$$(filter %.lef,$$($(1)_VIEWS)))" \
	PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT)/flow/common/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/final_picture.log; false)

# -----------------------------------------------------------------------------
# Pictures, congestion and the early sign-off run
# -----------------------------------------------------------------------------

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def $(PROJECT)/flow/common/picture.tcl
	PICTURE_LEFS="$(CELL_LEFS) $$($(1)_MACRO_LEFS) $$(filter-out $$($(1)_MACRO_LEFS),$$(filter %.lef,$$($(1)_VIEWS)))" \
	PICTURE_DEF=$$< PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT)/flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/picture.log; false)

$(BUILD)/$(1)/congestion.txt: $(BUILD)/$(1)/placed.def $(PROJECT)/flow/common/congestion.tcl \
                              $$(addprefix $(PROJECT)/,$$($(1)_ROUTE))
	CONGESTION_ODB=$(call RESULTS,$(1))/3_place.odb CONGESTION_REPORT=$$@ \
	CONGESTION_LAYERS=$$($(1)_LAYERS) CONGESTION_SETUP=$$(addprefix $(PROJECT)/,$$($(1)_ROUTE)) \
	  $$(call layout_session,$(PROJECT)/flow/common/congestion.tcl,$(BUILD)/$(1)/congestion.log)
	$$(call congestion_summary,$(BUILD)/$(1)/congestion.log,$$@)
	@cat $$@

$(BUILD)/$(1)/early.done: $(BUILD)/$(1)/placed.def $(PROJECT)/signoff/$(1).toml
	signoff run signoff/$(1).toml --early build/$(1)/placed.def
	touch $$@

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# =============================================================================
# Pipe views for the top
# =============================================================================

# The views come from the final layout, with its extracted wires and clock tree
ABSTRACT_SOURCE = $(call RESULTS,tte_pipe)/6_final.odb

CORNER_LIBS_slow = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(filter-out %_250407.lib.gz,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
CORNER_LIBS_typical = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(filter-out %_250407.lib.gz,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))
CORNER_LIBS_fast = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(filter-out %_250407.lib.gz,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*.lib*))))

$(BUILD)/tte_pipe/abstract/tte_pipe_%.lib: $(BUILD)/tte_pipe/final.def $(PROJECT)/flow/common/abstract.tcl
	mkdir -p $(dir $@)
	ABSTRACT_LIBS="$(CORNER_LIBS_$*) $(tte_pipe_MACRO_LIBS)" ABSTRACT_ODB=$(ABSTRACT_SOURCE) \
	ABSTRACT_SDC=$(PROJECT)/constraints/tte_pipe.sdc ABSTRACT_DIR=$(dir $@) ABSTRACT_CORNER=$* \
	ABSTRACT_ROUTED=1 ABSTRACT_SPEF=$(BUILD)/tte_pipe/final.spef ABSTRACT_RC=$(PLATFORM_HOME)/setRC.tcl \
	  $(call layout_session,$(PROJECT)/flow/common/abstract.tcl,$(dir $@)/$*.log)

$(BUILD)/tte_pipe/abstract/tte_pipe.lef: $(BUILD)/tte_pipe/abstract/tte_pipe_slow.lib

# =============================================================================
# Equivalence of the layout netlists with the RTL
# =============================================================================

include tools/equiv.mk

# The netlist of the last stage that CI runs is proved. Scan is held off, and
# the scan outputs, which stitching drives, are left out on both sides.
EQUIV_STAGE ?= routed
SCAN_ENABLE  = scan_en
SCAN_OUTPUTS = scan_out

tte_pipe_CLOCKS = core_clk
tte_top_CLOCKS  = core_clk reg_clk

STAGE_ODB_placed = 3_place.odb
STAGE_ODB_cts    = 4_cts.odb
STAGE_ODB_routed = 5_route.odb

EQUIV = $(BUILD)/equiv

define netlist_rule
$(BUILD)/$(1)/$(2).v: $(BUILD)/$(1)/$(2).def $(PROJECT)/flow/common/write_netlist.tcl
	LAYOUT_ODB=$(call RESULTS,$(1))/$(STAGE_ODB_$(2)) LAYOUT_NETLIST=$$@ \
	  $$(call layout_session,$(PROJECT)/flow/common/write_netlist.tcl,$(BUILD)/$(1)/$(2)_netlist.log)
endef

define equiv_rules
$(EQUIV)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/$(1).v $(PROJECT)/tools/equiv_stages.tcl
	$$(call run_stage_synthesis,$(1),$$($(1)_RTL),$$($(1)_MACRO_LIBS),$(SYNTH_LEFS) $$($(1)_MACRO_LEFS), \
	    $$($(1)_BLACKBOXES),$(EQUIV)/$(1))

$(EQUIV)/$(1)/$(EQUIV_STAGE).pass: $(BUILD)/$(1)/$(EQUIV_STAGE).v $(EQUIV)/$(1)/synth/$(1).v $(EQUIV_SCRIPTS)
	$$(call run_equivalence,$(1),$$($(1)_RTL),$$(CORNER_LIBS_slow) $$($(1)_MACRO_LIBS),$$($(1)_BLACKBOXES), \
	    $$($(1)_CLOCKS),$$<,$(EQUIV)/$(1),$(EQUIV_STAGE),equivalent)
	touch $$@
endef

$(foreach level,$(LEVELS),$(foreach stage,placed cts routed,$(eval $(call netlist_rule,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# The gate before the checksum error flag is changed, which the check must find
$(EQUIV)/tte_pipe/mutant.fail: $(EQUIV)/tte_pipe/$(EQUIV_STAGE).pass $(PROJECT)/tools/equiv_mutant.tcl
	$(call mutate_netlist,$(BUILD)/tte_pipe/$(EQUIV_STAGE).v,$(EQUIV)/tte_pipe/mutant/$(EQUIV_STAGE).v, \
	    u_csum.csum_bad_q)
	$(call run_equivalence,tte_pipe,$(tte_pipe_RTL),$(CORNER_LIBS_slow) $(tte_pipe_MACRO_LIBS),, \
	    $(tte_pipe_CLOCKS),$(EQUIV)/tte_pipe/mutant/$(EQUIV_STAGE).v,$(EQUIV)/tte_pipe,mutant,different)
	touch $@

.PHONY: equiv
equiv: $(foreach level,$(LEVELS),$(EQUIV)/$(level)/$(EQUIV_STAGE).pass) $(EQUIV)/tte_pipe/mutant.fail

# =============================================================================
# Own checks: netlist simulations and layout checks
# =============================================================================

include sim/netlist.mk
include scripts/checks.mk
include flow/handoff/handoff.mk

# Lane assertions in every testbench run, from a random start. The sign-off
# bench takes no bind, so they run in a build of their own. Each known-bad
# case edits one line of a copy of the lane's RTL.
.PHONY: lane_checks lane_checks_bad
lane_checks:
	python3 tb/lane_checks.py --build $(BUILD)/lane_checks

lane_checks_bad:
	python3 tb/lane_checks.py --build $(BUILD)/lane_checks --bad long
	python3 tb/lane_checks.py --build $(BUILD)/lane_checks --bad valid
	python3 tb/lane_checks.py --build $(BUILD)/lane_checks --bad point
	python3 tb/lane_checks.py --build $(BUILD)/lane_checks --bad key
	python3 tb/lane_checks.py --build $(BUILD)/lane_checks --bad latency
	python3 tb/lane_checks.py --build $(BUILD)/lane_checks --bad flag

# =============================================================================
# Targets
# =============================================================================

synth:      $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
floorplan:  $(foreach level,$(LEVELS),$(BUILD)/$(level)/floorplan.def)
place:      $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)
abstract:   $(tte_top_VIEWS)
pictures:   $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.png)
congestion: $(foreach level,$(LEVELS),$(BUILD)/$(level)/congestion.txt)

# The pipe is finished first, because the top reads its final views
cts:          $(foreach level,$(LEVELS),$(BUILD)/$(level)/cts.def)
global_route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/global_route.txt)
route:        $(foreach level,$(LEVELS),$(BUILD)/$(level)/routed.def)
routed_timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/routed_timing.txt)
final:        $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
early:      $(foreach level,$(LEVELS),$(BUILD)/$(level)/early.done)

# The placed design and the flow settings against the floorplan and scan plan
check: place
	python3 scripts/check_floorplan.py tte_pipe $(BUILD)/tte_pipe
	python3 scripts/check_floorplan.py tte_top $(BUILD)/tte_top
	python3 scripts/check_floorplan.py --expect-failure tte_pipe tests/cases/floorplan_bad

test:
	signoff run signoff/tte_top.toml --only lock,design,bench

# Both levels from the sources to GDS, a whole sign-off run of each, the pipe
# first, and the project's own checks of the final layouts. SIGNOFF_ARGS may
# add --record or --release.
SIGNOFF_ARGS ?=

.PHONY: signoff own_checks
signoff: final abstract $(POWER_VIEWS)
	$(MAKE) handoff
	status=0; \
	signoff run signoff/tte_pipe.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/tte_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) power_breakdown || status=1; \
	exit $$status

# Standard-cell power by class and unit, from sign-off's per-instance table
# of the peak workload and the final layout's clock nets
.PHONY: power_breakdown
power_breakdown: $(foreach level,$(LEVELS),$(BUILD)/power/$(level)_breakdown.txt)

$(BUILD)/power/%_breakdown.txt: $(BUILD)/signoff/%/power/instances.tsv $(PROJECT)/scripts/power_breakdown.py
	mkdir -p $(dir $@)
	python3 $(PROJECT)/scripts/power_breakdown.py $< $(BUILD)/$*/final.def $(CELL_LEFS) $($*_MACRO_LEFS) > $@.new
	mv $@.new $@
	@cat $@

own_checks:
	$(MAKE) -k equiv_rtl equiv_rtl_bad netlist_sims check_layout check_layout_bad clock_slew clock_slew_bad \
	    flat_timing flat_timing_bad ir_drop ir_drop_bad check_pins_bad check_handoff_sdc_bad \
	    lane_checks lane_checks_bad

model:
	$(MAKE) -C murphi

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/lib

# =============================================================================
# Continuous integration
# =============================================================================

# Function checks and coverage, the pipe to its final layout (the top reads
# its views) and the top through detailed routing, the floorplan and slack
# checks, router violations, early sign-off of each placed level,
# equivalence, and the pipe's netlist simulations and layout checks
ci: $(POWER_VIEWS)
	signoff run signoff/tte_pipe.toml --only lock,design,bench,mutants --out build/signoff/ci_tte_pipe
	signoff run signoff/tte_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tte_top
	$(MAKE) place
	$(MAKE) check
	python3 scripts/check_slack.py tte_pipe:$(BUILD)/tte_pipe/placed_timing.txt tte_top:$(BUILD)/tte_top/placed_timing.txt
	python3 scripts/check_slack.py --expect-failure --pending /dev/null tte_pipe:tests/cases/slack_bad/placed_timing.txt
	$(MAKE) early
	$(MAKE) routed_timing
	python3 scripts/check_slack.py tte_pipe:$(BUILD)/tte_pipe/routed_timing.txt tte_top:$(BUILD)/tte_top/routed_timing.txt
	python3 scripts/check_slack.py --expect-failure --pending /dev/null tte_pipe:tests/cases/slack_bad/routed_timing.txt
	$(MAKE) equiv
	$(MAKE) LEVEL=tte_pipe STAGE=final scan_sim xprop_sim bist_sim scan_sim_bad xprop_sim_bad bist_sim_bad
	$(MAKE) check_layout check_layout_bad check_pins_bad
