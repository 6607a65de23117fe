# Held words of the configuration crossing under either reset, swept over the
# reset's phase; the Makefile names no simulator

SIMULATOR = poppy
HELD_WORDS_SEED ?= 1

# $(1) models read as libraries
define held_words
mkdir -p $(HELD_WORDS_DIR)
printf '%s\n' $(RTL_FILES) -DFUNCTIONAL -nospecify $(foreach model,$(1),-v $(model)) tb/held_words_tb.sv > $(HELD_WORDS_DIR)/files.f
$(SIMULATOR) sim -f $(HELD_WORDS_DIR)/files.f --top held_words_tb --seed $(HELD_WORDS_SEED) --threads 1 \
	> $(HELD_WORDS_DIR)/sim.log 2>&1 || { grep -E '^(ERROR|held_words_tb:)|FATAL' $(HELD_WORDS_DIR)/sim.log | head -40; \
	echo "held-words: FAIL, see $(HELD_WORDS_DIR)/sim.log"; exit 1; }
grep -E '^held_words_tb: ' $(HELD_WORDS_DIR)/sim.log
endef
