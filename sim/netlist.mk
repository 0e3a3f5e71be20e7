# =============================================================================
# netlist.mk : scan, reset and memory BIST simulations of layout netlists
# =============================================================================

include $(PROJECT)/tools/sim.mk

.PHONY: scan_sim xprop_sim bist_sim scan_sim_bad xprop_sim_bad bist_sim_bad netlist_sims power_sim

NETSIM        = $(BUILD)/netsim
NETSIM_SCRIPT = $(PROJECT)/sim/netsim.py
NETSIM_LEVELS = $(or $(LEVEL),$(LEVELS))

# The stage of a level's newest layout DEF, final when there is none. A DEF
# older than that of an earlier stage is left from a previous run.
netsim_stage = $(or $(basename $(notdir $(firstword $(shell ls -t \
    $(foreach stage,final routed cts placed,$(BUILD)/$(1)/$(stage).def) 2>/dev/null)))),final)

NETSIM_STAGE_tte_pipe := $(or $(STAGE),$(call netsim_stage,tte_pipe))
NETSIM_STAGE_tte_top  := $(or $(STAGE),$(call netsim_stage,tte_top))

# The clock tree step regroups the chains and rewrites the level's order
# file, so a placed netlist takes the order written at placement
netsim_chains = $(if $(filter placed,$(2)),$(call REPORTS,$(1))/scan_chains.txt,$(BUILD)/$(1)/scan_chains.txt)

# Known-bad cases: the output whose flop loses its D input, and the macros
# that get a stuck bit (numbered as in MBIST_RESULT)
NETSIM_BAD_PORT_tte_pipe = tx_tvalid
NETSIM_BAD_PORT_tte_top  = reg_ack
NETSIM_FAULTS_tte_pipe   = 3 9
NETSIM_FAULTS_tte_top    = 25 43

# =============================================================================
# Cell models
# =============================================================================

NETSIM_MODELS   = $(PLATFORM_HOME)/verilog/stdcell
NETSIM_CELLS    = $(NETSIM)/cells/asap7_cells.v
NETSIM_LOADABLE = $(NETSIM)/cells/asap7_cells_loadable.v

$(NETSIM_CELLS): $(NETSIM_SCRIPT)
	python3 $(NETSIM_SCRIPT) cells --models $(NETSIM_MODELS) --output $@

$(NETSIM_LOADABLE): $(NETSIM_SCRIPT)
	python3 $(NETSIM_SCRIPT) cells --models $(NETSIM_MODELS) --output $@ --loadable

NETSIM_SOURCES = $(NETSIM_SCRIPT) $(wildcard $(PROJECT)/sim/netsim_*.sv) $(wildcard $(PROJECT)/sim/sram/*.v) \
                 $(PROJECT)/sim/netlist.mk $(PROJECT)/tools/sim.mk $(NETSIM_CELLS)

# =============================================================================
# Runs of one level
# =============================================================================

# $(1) level
define netsim_rules

NETSIM_RUN_$(1)     = $(NETSIM)/$(1)/$$(NETSIM_STAGE_$(1))$(if $(filter tte_top,$(1)),_pipe_$$(NETSIM_STAGE_tte_pipe))
NETSIM_NETLIST_$(1) = $(BUILD)/$(1)/$$(NETSIM_STAGE_$(1)).v
NETSIM_PIPE_$(1)    = $(if $(filter tte_top,$(1)),$(BUILD)/tte_pipe/$$(NETSIM_STAGE_tte_pipe).v)
NETSIM_DESIGN_$(1)  = --level $(1) --netlist $$(NETSIM_NETLIST_$(1)) \
    --chains $$(call netsim_chains,$(1),$$(NETSIM_STAGE_$(1))) \
    $(if $(filter tte_top,$(1)),--pipe-netlist $$(NETSIM_PIPE_$(1)) \
        --pipe-chains $$(call netsim_chains,tte_pipe,$$(NETSIM_STAGE_tte_pipe))) \
    --cells $(NETSIM_CELLS) --sram $(PROJECT)/sim/sram
NETSIM_SYNTH_$(1)   = $(BUILD)/$(1)/synth/$(1).v $(if $(filter tte_top,$(1)),$(BUILD)/tte_pipe/synth/tte_pipe.v)
NETSIM_INPUTS_$(1)  = $$(NETSIM_NETLIST_$(1)) $$(NETSIM_PIPE_$(1)) $(NETSIM_SOURCES)

# -----------------------------------------------------------------------------
# Scan shift and capture
# -----------------------------------------------------------------------------

# $$(1) run folder, $$(2) mutation of a known-bad case
define netsim_scan_$(1)
	python3 $(NETSIM_SCRIPT) prepare --test scan $$(NETSIM_DESIGN_$(1)) \
	    --testbench $(PROJECT)/sim/netsim_scan.sv --out $$(1) $$(if $$(2),--mutate $$(2))
	$$(call run_netlist_sim,$$(1)/files.f,netsim_scan,+netsim_dir=$$(1),$$(1)/sim.log)
	python3 $(NETSIM_SCRIPT) prepare --test reference --level $(1) \
	    --netlist $(BUILD)/$(1)/synth/$(1).v \
	    $(if $(filter tte_top,$(1)),--pipe-netlist $(BUILD)/tte_pipe/synth/tte_pipe.v) \
	    --flops $$(1)/flops.txt --cells $(NETSIM_LOADABLE) --flop-models $(PROJECT)/sim/netsim_flops.sv \
	    --sram $(PROJECT)/sim/sram --testbench $(PROJECT)/sim/netsim_reference.sv --out $$(1)/reference
	$$(call run_netlist_sim,$$(1)/reference/files.f,netsim_reference, \
	    +netsim_dir=$$(1)/reference +netsim_state=$$(1)/loaded.txt,$$(1)/reference/sim.log)
	python3 $(NETSIM_SCRIPT) check-scan --run $$(1) --reference $$(1)/reference \
	    $$(if $$(2),--known-bad)
endef

$$(NETSIM_RUN_$(1))/scan.pass: $$(NETSIM_INPUTS_$(1)) $$(NETSIM_SYNTH_$(1)) $(NETSIM_LOADABLE)
	$$(call netsim_scan_$(1),$$(NETSIM_RUN_$(1))/scan)
	touch $$@

# One flop bypassed breaks the shift, sixteen flops held in shift break the capture
$$(NETSIM_RUN_$(1))/scan_bad.pass: $$(NETSIM_INPUTS_$(1)) $$(NETSIM_SYNTH_$(1)) $(NETSIM_LOADABLE)
	$$(call netsim_scan_$(1),$$(NETSIM_RUN_$(1))/scan_skip_link,skip-link)
	$$(call netsim_scan_$(1),$$(NETSIM_RUN_$(1))/scan_enable,scan-enable)
	touch $$@

# -----------------------------------------------------------------------------
# Control outputs after reset
# -----------------------------------------------------------------------------

$$(NETSIM_RUN_$(1))/xprop.pass: $$(NETSIM_INPUTS_$(1))
	python3 $(NETSIM_SCRIPT) prepare --test xprop $$(NETSIM_DESIGN_$(1)) \
	    --testbench $(PROJECT)/sim/netsim_xprop.sv --out $$(NETSIM_RUN_$(1))/xprop
	$$(call run_netlist_sim,$$(NETSIM_RUN_$(1))/xprop/files.f,netsim_xprop,, \
	    $$(NETSIM_RUN_$(1))/xprop/sim.log)
	touch $$@

$$(NETSIM_RUN_$(1))/xprop_bad.pass: $$(NETSIM_INPUTS_$(1))
	python3 $(NETSIM_SCRIPT) prepare --test xprop $$(NETSIM_DESIGN_$(1)) \
	    --testbench $(PROJECT)/sim/netsim_xprop.sv --out $$(NETSIM_RUN_$(1))/xprop_open_data \
	    --mutate open-data --control-port $(NETSIM_BAD_PORT_$(1))
	$$(call run_netlist_sim_failing,$$(NETSIM_RUN_$(1))/xprop_open_data/files.f,netsim_xprop,, \
	    $$(NETSIM_RUN_$(1))/xprop_open_data/sim.log,netsim: FAIL cycle 0 .*$(NETSIM_BAD_PORT_$(1)))
	touch $$@

# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------

$$(NETSIM_RUN_$(1))/bist_clean.pass: $$(NETSIM_INPUTS_$(1))
	python3 $(NETSIM_SCRIPT) prepare --test bist $$(NETSIM_DESIGN_$(1)) \
	    --testbench $(PROJECT)/sim/netsim_bist.sv --out $$(NETSIM_RUN_$(1))/bist_clean
	$$(call run_netlist_sim,$$(NETSIM_RUN_$(1))/bist_clean/files.f,netsim_bist,, \
	    $$(NETSIM_RUN_$(1))/bist_clean/sim.log)
	touch $$@

$$(NETSIM_RUN_$(1))/bist_fault_%.pass: $$(NETSIM_INPUTS_$(1))
	python3 $(NETSIM_SCRIPT) prepare --test bist $$(NETSIM_DESIGN_$(1)) --fault $$* \
	    --testbench $(PROJECT)/sim/netsim_bist.sv --out $$(NETSIM_RUN_$(1))/bist_fault_$$*
	$$(call run_netlist_sim,$$(NETSIM_RUN_$(1))/bist_fault_$$*/files.f,netsim_bist, \
	    -f $$(NETSIM_RUN_$(1))/bist_fault_$$*/fault.f,$$(NETSIM_RUN_$(1))/bist_fault_$$*/sim.log)
	touch $$@

# A stuck bit that the run is told to expect nowhere
$$(NETSIM_RUN_$(1))/bist_bad.pass: $$(NETSIM_INPUTS_$(1))
	python3 $(NETSIM_SCRIPT) prepare --test bist $$(NETSIM_DESIGN_$(1)) \
	    --fault $$(firstword $(NETSIM_FAULTS_$(1))) --expect "" \
	    --testbench $(PROJECT)/sim/netsim_bist.sv --out $$(NETSIM_RUN_$(1))/bist_unexpected
	$$(call run_netlist_sim_failing,$$(NETSIM_RUN_$(1))/bist_unexpected/files.f,netsim_bist, \
	    -f $$(NETSIM_RUN_$(1))/bist_unexpected/fault.f,$$(NETSIM_RUN_$(1))/bist_unexpected/sim.log, \
	    netsim: FAIL mbist_fail is 1)
	touch $$@

# -----------------------------------------------------------------------------
# Targets of the level
# -----------------------------------------------------------------------------

NETSIM_BIST_$(1) = $$(NETSIM_RUN_$(1))/bist_clean.pass \
    $$(foreach macro,$(NETSIM_FAULTS_$(1)),$$(NETSIM_RUN_$(1))/bist_fault_$$(macro).pass)

scan_sim:      $$(NETSIM_RUN_$(1))/scan.pass
xprop_sim:     $$(NETSIM_RUN_$(1))/xprop.pass
bist_sim:      $$(NETSIM_BIST_$(1))
scan_sim_bad:  $$(NETSIM_RUN_$(1))/scan_bad.pass
xprop_sim_bad: $$(NETSIM_RUN_$(1))/xprop_bad.pass
bist_sim_bad:  $$(NETSIM_RUN_$(1))/bist_bad.pass

endef

$(foreach level,$(NETSIM_LEVELS),$(eval $(call netsim_rules,$(level))))

# =============================================================================
# Workload activity
# =============================================================================

# The bench's peak workload on the top's netlist, with the pipe's netlist in
# all four places. The dump holds the top's own cells and those of one pipe,
# for 1,000 cycles from 500 cycles after the steady window opens, which leaves
# the table's first inserts and the queues time to settle.
NETSIM_POWER        = $(NETSIM)/tte_top/$(NETSIM_STAGE_tte_top)_pipe_$(NETSIM_STAGE_tte_pipe)/power
NETSIM_POWER_VCD    = $(NETSIM_POWER)/workload.vcd
NETSIM_POWER_PIPE   = u_pipe0
NETSIM_POWER_SKIP   = 500
NETSIM_POWER_CYCLES = 1000
NETSIM_POWER_DESIGN = --level tte_top --netlist $(BUILD)/tte_top/$(NETSIM_STAGE_tte_top).v \
    --pipe-netlist $(BUILD)/tte_pipe/$(NETSIM_STAGE_tte_pipe).v --cells $(NETSIM_CELLS) --sram $(PROJECT)/sim/sram
NETSIM_BENCH        = $(PROJECT)/design.json $(wildcard $(PROJECT)/tb/*.sv $(PROJECT)/model/*.sv) \
                      $(PROJECT)/tests/cases/hash_vectors.txt

$(NETSIM_POWER_VCD): $(BUILD)/tte_top/$(NETSIM_STAGE_tte_top).v $(BUILD)/tte_pipe/$(NETSIM_STAGE_tte_pipe).v \
                     $(NETSIM_SOURCES) $(NETSIM_BENCH)
	python3 $(NETSIM_SCRIPT) prepare --test power $(NETSIM_POWER_DESIGN) --design $(PROJECT)/design.json \
	    --sample-pipe $(NETSIM_POWER_PIPE) --testbench $(PROJECT)/sim/netsim_power.sv --out $(NETSIM_POWER)
	rm -f $@ $@.part
	$(call run_netlist_sim,$(NETSIM_POWER)/files.f,tte_tb netsim_power, \
	    +test=workload +power_vcd=$@.part +power_skip=$(NETSIM_POWER_SKIP) +power_cycles=$(NETSIM_POWER_CYCLES), \
	    $(NETSIM_POWER)/sim.log)
	mv $@.part $@

power_sim: $(NETSIM_POWER_VCD)

netlist_sims: scan_sim xprop_sim bist_sim scan_sim_bad xprop_sim_bad bist_sim_bad
