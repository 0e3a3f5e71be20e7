# =============================================================================
# sim.mk : commands of the simulator
# =============================================================================

SIM_TOOL    = poppy
SIM_THREADS = $(if $(filter 1 2 3,$(NUM_CORES)),$(NUM_CORES),4)
SIM_TIMEOUT = 900

# Four states, every register from X. Netlists run without their specify
# blocks, because the layout netlists carry no delays to check. The build
# takes as many threads as it finds unless told.
SIM_NETLIST_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify

# $(1) file list, $(2) top modules, $(3) options and plusargs, $(4) log.
# Exits non-zero on a failed check, a compile error or the time-out.
netlist_sim_command = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -f $(1) $(addprefix --top ,$(2)) $(SIM_NETLIST_OPTIONS) \
    $(3) > $(4) 2>&1

define run_netlist_sim
	$(call netlist_sim_command,$(1),$(2),$(3),$(4)) || (tail -20 $(4); false)
	@grep "^netsim:" $(4)
endef

# The same run, which must fail with a line of the testbench that matches $(5)
define run_netlist_sim_failing
	if $(call netlist_sim_command,$(1),$(2),$(3),$(4)); then \
	  echo "netsim: FAIL the known-bad case passed, see $(4)"; false; fi
	@grep "^netsim:" $(4)
	@grep -q "$(strip $(5))" $(4) || (echo "netsim: FAIL the known-bad case failed without .$(strip $(5))."; false)
endef
