# Four-state simulation of the RTL through reset; the Makefile names no simulator

SIMULATOR = poppy
XCHECK_SEED ?= 1

# $(1) models read as libraries
define xcheck
mkdir -p $(XCHECK_DIR)
printf '%s\n' $(RTL_FILES) -DFUNCTIONAL -nospecify $(foreach model,$(1),-v $(model)) tb/xcheck_tb.sv > $(XCHECK_DIR)/files.f
$(SIMULATOR) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb -G LANES=$(LANES) --seed $(XCHECK_SEED) --threads 1 \
	> $(XCHECK_DIR)/sim.log 2>&1 || { grep -E '^xcheck_tb:|ERROR|FATAL' $(XCHECK_DIR)/sim.log | head -20; \
	echo "xcheck: FAIL, see $(XCHECK_DIR)/sim.log"; exit 1; }
grep -E '^xcheck_tb: ' $(XCHECK_DIR)/sim.log
endef
