# Register reset during a configuration copy; the Makefile names no simulator

SIMULATOR = poppy
CROSSING_SEED ?= 1

# $(1) models read as libraries
define crossing
mkdir -p $(CROSSING_DIR)
printf '%s\n' $(RTL_FILES) -DFUNCTIONAL -nospecify $(foreach model,$(1),-v $(model)) tb/crossing_tb.sv > $(CROSSING_DIR)/files.f
$(SIMULATOR) sim -f $(CROSSING_DIR)/files.f --top crossing_tb --seed $(CROSSING_SEED) --threads 1 +sets=$(CROSSING_SETS) \
	> $(CROSSING_DIR)/sim.log 2>&1 || { grep -E '^(ERROR|crossing_tb:)|FATAL' $(CROSSING_DIR)/sim.log | head -40; \
	echo "crossing: FAIL, see $(CROSSING_DIR)/sim.log"; exit 1; }
grep -E '^crossing_tb: ' $(CROSSING_DIR)/sim.log
endef
