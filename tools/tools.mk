# Tool commands of the flow; the Makefile names none of them

SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

# A layout step fails on a constraint that matches nothing
UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

define synthesize
$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log
endef

# $(1) script, $(2) log
define layout
$(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
! grep -E '$(UNMATCHED)' $(2)
endef

# Equivalence of the placed netlist with the RTL, scan shift held off and
# the scan outputs left out of both sides
define equivalence
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/in
$(SYNTHESIS) ref --top pfb $(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) -G LANES=$(LANES) \
	--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
python3 tools/equivalence_job.py $(PLACE_DIR)/pfb.v $(EQ_DIR)
cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
grep -E 'Verdict' $(EQ_DIR)/run.log
endef
