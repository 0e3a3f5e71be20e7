# ============================================================================
# Makefile : protocol models, generated, compiled and checked
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
OUT     ?= $(abspath $(CURDIR)/../build/murphi)

CFLAGS  := -O2 -mcx16
FAULTS  := fault-loop fault-reset-hold fault-read-data fault-reack fault-ack-sync

.PHONY: all regport insert faults $(FAULTS) clean
.SECONDARY:

all: regport insert

# ----------------------------------------------------------------------------
# Models as designed
# ----------------------------------------------------------------------------

regport insert: %: $(OUT)/%
	@echo "model $*"
	@$(OUT)/$* > $(OUT)/$*.log || { tail -n 60 $(OUT)/$*.log; echo "model $* FAILED"; exit 1; }
	@grep -E 'states,|No error found' $(OUT)/$*.log

$(OUT)/%.c: %.m | $(OUT)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Models with one rule taken out
# ----------------------------------------------------------------------------

# Each target passes when the model finds the fault, and prints the shortest
# trace, because a single thread searches breadth first.
faults: $(FAULTS)

fault-loop:       SWITCH := LOOP_REJECT
fault-reset-hold: SWITCH := REQUESTER_DROPS_REQ
fault-read-data:  SWITCH := READ_DATA_HELD
fault-reack:      SWITCH := ACK_STAYS_LOW
fault-ack-sync:   SWITCH := ACK_SYNC_CLEARED

fault-loop:       MODEL := insert
fault-reset-hold: MODEL := regport
fault-read-data:  MODEL := regport
fault-reack:      MODEL := regport
fault-ack-sync:   MODEL := regport

$(FAULTS): | $(OUT)
	sed 's/^\( *$(SWITCH) *:\) *1;/\1 0;/' $(MODEL).m > $(OUT)/$@.m
	grep -q '$(SWITCH) *: 0;' $(OUT)/$@.m
	$(RUMUR) --quiet --threads 1 --output $(OUT)/$@.c $(OUT)/$@.m
	$(CC) $(CFLAGS) -o $(OUT)/$@ $(OUT)/$@.c -lpthread
	@if $(OUT)/$@ > $(OUT)/$@.log; then echo "$@: no fault found"; exit 1; fi
	@sed -n '/error trace for/,/End of the error trace/p' $(OUT)/$@.log

clean:
	rm -rf $(OUT)
