# Equivalence of single units of a flat netlist with their RTL (eqcheck)

# A unit is cut out of the netlist with the logic that stands between it
# and the registers of its neighbours, and is proved register by register
# against its RTL module behind the RTL's own lines to those registers.
# $(1) netlist, $(2) folder, $(3) unit
define equivalence_unit
rm -rf $(2)
mkdir -p $(2)/in
python3 tools/equivalence_unit.py $(1) $(2) --unit $(3) > $(2)/cut.log || { cat $(2)/cut.log; exit 1; }
head -1 $(2)/cut.log
$(SYNTHESIS) ref --top $$(cat $(2)/top) --lib $(STDCELL_SLOW_LIB) --findings $(2)/in/ref.findings -o $(2)/in/ref.v \
	$(RTL_FILES) $(2)/border.sv > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
cd $$(realpath $(2)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
grep -E 'Verdict' $(2)/run.log
endef
