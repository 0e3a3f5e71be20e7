# =============================================================================
# checks.mk : layout checks of the project and their failing cases
# =============================================================================

CHECKS = $(BUILD)/checks
CASES  = $(PROJECT)/tests/cases

.PHONY: check_layout check_layout_bad clock_slew clock_slew_bad flat_timing flat_timing_bad ir_drop ir_drop_bad

# A report holds a line for each miss, its key and then its figures, and pass
# and note lines for the rest
report_misses = cat $(1); ! grep -q -v -e '^pass ' -e '^note ' $(1)

# =============================================================================
# Stages
# =============================================================================

# The last stage that a level has reached, by its stage DEF
CHECK_STAGES     = final routed cts placed
CHECK_ODB_final  = 6_final.odb
CHECK_ODB_routed = 5_route.odb
CHECK_ODB_cts    = 4_cts.odb
CHECK_ODB_placed = 3_place.odb

check_stage = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).def),$(stage))))
check_odb   = $(call RESULTS,$(1))/$(CHECK_ODB_$(call check_stage,$(1)))
check_tree  = $(if $(filter cts routed final,$(call check_stage,$(1))),1,0)

# Cell and macro libraries of a level at one corner, with the pipe's views at
# the top
check_libs = $(CORNER_LIBS_$(2)) $($(1)_MACRO_LIBS) $(filter %_$(2).lib,$($(1)_VIEWS))

# =============================================================================
# Utilization, plain channels and SLVT share
# =============================================================================

check_layout:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_layout.py > $(CHECKS)/layout.txt; status=$$?; cat $(CHECKS)/layout.txt; exit $$status

# The bad case misses the utilization, a channel between the pipes and the
# pipe's SLVT share
check_layout_bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_layout.py --pipe $(CASES)/layout_bad/tte_pipe --top $(CASES)/layout_bad/tte_top \
	  > $(CHECKS)/layout_bad.txt; status=$$?; cat $(CHECKS)/layout_bad.txt; test $$status -eq 1
	grep -q '^tte_pipe_utilization ' $(CHECKS)/layout_bad.txt
	grep -q '^tte_top_plain_channel ' $(CHECKS)/layout_bad.txt
	grep -q '^tte_pipe_slvt_share ' $(CHECKS)/layout_bad.txt

# =============================================================================
# Clock-tree slew
# =============================================================================

CLOCK_SLEW_MODES = func shift mbist

define clock_slew_rule
$(CHECKS)/clock_slew/$(1).txt: FORCE
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	@if [ $$(call check_tree,$(1)) = 0 ]; then \
	  echo "$(1)_clock_slew  cannot run: the layout has no clock tree yet ($$(or $$(call check_stage,$(1)),no stage DEF))" > $$@; \
	else \
	  CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_SDC=$(PROJECT)/constraints/$(1).sdc CLOCK_SLEW_MODES="$(CLOCK_SLEW_MODES)" \
	  CLOCK_SLEW_ODB=$$(call check_odb,$(1)) CLOCK_SLEW_STAGE=$$(call check_stage,$(1)) \
	  CLOCK_SLEW_LIBS_SLOW="$$(call check_libs,$(1),slow)" CLOCK_SLEW_LIBS_TYPICAL="$$(call check_libs,$(1),typical)" \
	  CLOCK_SLEW_LIBS_FAST="$$(call check_libs,$(1),fast)" CLOCK_SLEW_RULES=$$(PLATFORM_HOME)/rcx_patterns.rules \
	  CLOCK_SLEW_RC=$$(PLATFORM_HOME)/setRC.tcl CLOCK_SLEW_REPORT=$$@ \
	    $$(call layout_session,$(PROJECT)/scripts/clock_slew.tcl,$(CHECKS)/clock_slew/$(1).log) || test -s $$@; \
	fi
endef

$(foreach level,$(LEVELS),$(eval $(call clock_slew_rule,$(level))))

clock_slew: $(foreach level,$(LEVELS),$(CHECKS)/clock_slew/$(level).txt)
	@$(call report_misses,$^)

# A weak buffer drives a heavily loaded leaf, against the clock-path limit
# that the case's constraints set
clock_slew_bad:
	@mkdir -p $(CHECKS)/clock_slew
	@rm -f $(CHECKS)/clock_slew/bad.txt
	@CLOCK_SLEW_LEVEL=clock_slew_bad CLOCK_SLEW_SDC=$(CASES)/clock_slew_bad/constraints.sdc CLOCK_SLEW_MODES=func \
	CLOCK_SLEW_NETLIST=$(CASES)/clock_slew_bad/design.v CLOCK_SLEW_TOP=clock_slew_bad \
	CLOCK_SLEW_LIBS_SLOW="$(CORNER_LIBS_slow)" CLOCK_SLEW_LIBS_TYPICAL="$(CORNER_LIBS_typical)" \
	CLOCK_SLEW_LIBS_FAST="$(CORNER_LIBS_fast)" CLOCK_SLEW_REPORT=$(CHECKS)/clock_slew/bad.txt \
	  $(call layout_session,$(PROJECT)/scripts/clock_slew.tcl,$(CHECKS)/clock_slew/bad.log); \
	  status=$$?; cat $(CHECKS)/clock_slew/bad.txt; test $$status -eq 1
	grep -q '^clock_slew_bad_clock_slew_slow ' $(CHECKS)/clock_slew/bad.txt

# =============================================================================
# Flat timing across the hierarchy
# =============================================================================

FLAT          = $(CHECKS)/flat
FLAT_MODES    = func shift mbist
FLAT_CORNERS  = slow fast
FLAT_BLOCKS   = u_pipe0 u_pipe1 u_pipe2 u_pipe3
FLAT_TOP_SPEF ?= $(FLAT)/tte_top.spef

# Netlist and parasitics of each level, extracted once it is routed and
# estimated from the placement before
define flat_views_rule
$(FLAT)/$(1).v: $(call check_odb,$(1)) $(PROJECT)/scripts/flat_timing.tcl $(PROJECT)/constraints/$(1).sdc
	@mkdir -p $(FLAT)
	@FLAT_STEP=views FLAT_ODB=$$< FLAT_STAGE=$(call check_stage,$(1)) FLAT_NETLIST=$$@ FLAT_SPEF=$(FLAT)/$(1).spef \
	FLAT_LIBS="$$(call check_libs,$(1),slow)" FLAT_SDC=$(PROJECT)/constraints/$(1).sdc \
	FLAT_RULES=$$(PLATFORM_HOME)/rcx_patterns.rules FLAT_RC=$$(PLATFORM_HOME)/setRC.tcl \
	  $$(call layout_session,$(PROJECT)/scripts/flat_timing.tcl,$(FLAT)/$(1)_views.log)

$(FLAT)/$(1).spef: $(FLAT)/$(1).v
endef

# One session for each mode and corner, with the pipe's netlist and
# parasitics in each of its four places
define flat_session_rule
$(FLAT)/$(1)_$(2).txt: $(FLAT)/tte_pipe.v $(FLAT)/tte_top.v $(FLAT)/tte_pipe.spef $(FLAT_TOP_SPEF) FORCE
	@rm -f $$@
	@FLAT_STEP=time FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=tte_top \
	FLAT_LIBS="$$(CORNER_LIBS_$(2)) $$(tte_pipe_MACRO_LIBS) $$(tte_top_MACRO_LIBS)" \
	FLAT_NETLISTS="$(FLAT)/tte_pipe.v $(FLAT)/tte_top.v" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_BLOCK_SPEF=$(FLAT)/tte_pipe.spef FLAT_INSTANCES="$(FLAT_BLOCKS)" FLAT_SDC=$(PROJECT)/constraints/tte_top.sdc \
	FLAT_TREE=$(call check_tree,tte_top) FLAT_TOP_STAGE=$(if $(filter $(FLAT)/tte_top.spef,$(FLAT_TOP_SPEF)),$(call check_stage,tte_top),routed) \
	FLAT_TYPICAL_ONLY="$$(basename $$(notdir $$(tte_pipe_MACRO_LIBS)))" \
	FLAT_REPORT=$$@ FLAT_PATHS=$(FLAT)/$(1)_$(2)_paths.txt \
	  $$(call layout_session,$(PROJECT)/scripts/flat_timing.tcl,$(FLAT)/$(1)_$(2).log) || test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call flat_views_rule,$(level))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session_rule,$(mode),$(corner)))))

flat_timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).txt))
	@$(call report_misses,$^)

# Twelve inverters between two blocks, against a 150 ps clock
flat_timing_bad:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/bad.txt
	@FLAT_STEP=time FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP=flat_top FLAT_LIBS="$(CORNER_LIBS_slow)" \
	FLAT_NETLISTS="$(CASES)/flat_timing_bad/block.v $(CASES)/flat_timing_bad/top.v" \
	FLAT_TOP_SPEF=$(CASES)/flat_timing_bad/top.spef FLAT_BLOCK_SPEF=$(CASES)/flat_timing_bad/block.spef \
	FLAT_INSTANCES="u_first u_second" FLAT_SDC=$(CASES)/flat_timing_bad/constraints.sdc FLAT_TREE=0 \
	FLAT_TYPICAL_ONLY= FLAT_REPORT=$(FLAT)/bad.txt FLAT_PATHS=$(FLAT)/bad_paths.txt \
	  $(call layout_session,$(PROJECT)/scripts/flat_timing.tcl,$(FLAT)/bad.log); \
	  status=$$?; cat $(FLAT)/bad.txt; test $$status -eq 1
	grep -q '^flat_timing_func_slow_setup ' $(FLAT)/bad.txt

# =============================================================================
# Static IR drop, pipes in the top
# =============================================================================

IR = $(CHECKS)/ir

# The typical corner's supply, the specification's margin on peak power and
# its limit per rail, and its SRAM power at one access a cycle (mW)
IR_VOLTS     = 0.70
IR_SCALE     = 1.25
IR_LIMIT_PCT = 3.0
IR_SRAM_MW   = fakeregfile_128x64 2.5 fakeregfile_32x46 1.0 fakeram7_256x256 6.0

# Activity of the peak workload at each level, as FILE SCOPE (VCD or SAIF).
# Both levels read the one dump of the top's netlist simulation, the pipe at
# the pipe instance that the dump holds. Where the file annotates less than
# IR_ANNOTATED_PCT of the cell pins, the figures count as estimates.
IR_ACTIVITY_tte_pipe ?= $(NETSIM_POWER_VCD) tte_tb/dut/$(NETSIM_POWER_PIPE)
IR_ACTIVITY_tte_top  ?= $(NETSIM_POWER_VCD) tte_tb/dut
IR_ANNOTATED_PCT      = 90

# $(1) level, with the rest in the environment
define run_ir_drop
	IR_LEVEL=$(1) IR_VOLTS=$(IR_VOLTS) IR_SCALE=$(IR_SCALE) IR_LIBS="$(call check_libs,$(1),typical)" \
	IR_ODB=$(call check_odb,$(1)) IR_STAGE=$(call check_stage,$(1)) IR_SDC=$(PROJECT)/constraints/$(1).sdc \
	IR_RC=$(PLATFORM_HOME)/setRC.tcl IR_RULES=$(PLATFORM_HOME)/rcx_patterns.rules \
	IR_ACTIVITY="$(IR_ACTIVITY_$(1))" IR_ANNOTATED_PCT=$(IR_ANNOTATED_PCT) IR_MACRO_MW="$(IR_SRAM_MW)" IR_FOLDER=$(IR) \
	IR_FIGURES=$(IR)/$(1).figures IR_REPORT=$(IR)/$(1).txt \
	  $(call layout_session,$(PROJECT)/scripts/ir_drop.tcl,$(IR)/$(1).log) || test -s $(IR)/$(1).txt
endef

# The pipe is fed where the top's M7 straps, 10.8 um apart, cross its M6 pins
$(IR)/tte_pipe.txt: $(firstword $(IR_ACTIVITY_tte_pipe)) FORCE
	@mkdir -p $(IR)
	@rm -f $@ $(IR)/tte_pipe.figures
	@IR_BLOCKS= IR_FEED_LAYER=M6 IR_FEED_PITCH=10.8 $(call run_ir_drop,tte_pipe)

# The top is fed at its bumps, at points 1.6 um square along each strap under
# a 16 um pad, and each pipe draws the power of the pipe step
$(IR)/tte_top.txt: $(IR)/tte_pipe.txt $(firstword $(IR_ACTIVITY_tte_top)) FORCE
	@rm -f $@
	test -f $(IR)/tte_pipe.figures
	python3 flow/tte_top/bump_sources.py $(BUILD)/tte_top/$(call check_stage,tte_top).def > $(IR)/tte_top_bumps.toml
	@IR_BLOCKS="tte_pipe $(IR)/tte_pipe.figures" IR_SOURCES=$(IR)/tte_top_bumps.toml IR_SOURCE_SIZE=1.6 \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) $(call run_ir_drop,tte_top)

ir_drop: $(IR)/tte_pipe.txt $(IR)/tte_top.txt
	@$(call report_misses,$^)

# Twenty buffers on one M1 rail pair, fed from its west end
ir_drop_bad:
	@mkdir -p $(IR)/bad
	@rm -f $(IR)/bad/ir_drop_bad.txt
	@IR_LEVEL=ir_drop_bad IR_VOLTS=$(IR_VOLTS) IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	IR_LIBS="$(CORNER_LIBS_typical)" IR_LEFS="$(CELL_LEFS)" IR_DEF=$(CASES)/ir_drop_bad/design.def \
	IR_STAGE=placed IR_SDC=$(CASES)/ir_drop_bad/constraints.sdc IR_RC=$(PLATFORM_HOME)/setRC.tcl \
	IR_ACTIVITY= IR_MACRO_MW="BUFx4_ASAP7_75t_R 0.002" IR_BLOCKS= IR_SOURCES=$(CASES)/ir_drop_bad/sources.toml \
	IR_SOURCE_SIZE=0.1 IR_FOLDER=$(IR)/bad IR_FIGURES=$(IR)/bad/ir_drop_bad.figures \
	IR_REPORT=$(IR)/bad/ir_drop_bad.txt \
	  $(call layout_session,$(PROJECT)/scripts/ir_drop.tcl,$(IR)/bad/ir_drop_bad.log); \
	  status=$$?; cat $(IR)/bad/ir_drop_bad.txt; test $$status -eq 1
	grep -q '^ir_drop_bad_ir_drop_VDD ' $(IR)/bad/ir_drop_bad.txt
