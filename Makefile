# pfb: synthesis, floorplan, placement and their checks
# The tools behind each step are named in tools/tools.mk.

include flow/config.mk
include tools/tools.mk

BUILD ?= build
export SYNTH_DIR = $(BUILD)/synth
export FLOORPLAN_DIR = $(BUILD)/floorplan
export PLACE_DIR = $(BUILD)/place
export EQ_DIR = $(BUILD)/equivalence
export SYNTH_NETLIST = $(SYNTH_DIR)/pfb.v

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/constraints.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl

.PHONY: all synth floorplan place equivalence early check image ci clean
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(SYNTH_DIR)/pfb.v

$(SYNTH_DIR)/pfb.v: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk design.json
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
	python3 scripts/cell_count.py $(SYNTH_DIR)/pfb.v | tee $(SYNTH_DIR)/units.rpt

# Floorplan, pins, power grid and scan flops
floorplan: $(FLOORPLAN_DIR)/pfb.odb

$(FLOORPLAN_DIR)/pfb.odb: $(SYNTH_DIR)/pfb.v $(FLOORPLAN_SCRIPTS) $(SDC_FILE) flow/config.mk
	mkdir -p $(FLOORPLAN_DIR)
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

# Global placement, scan chains and detailed placement
place: $(PLACE_DIR)/pfb.odb

$(PLACE_DIR)/pfb.odb: $(FLOORPLAN_DIR)/pfb.odb $(PLACE_SCRIPTS) $(SDC_FILE) flow/config.mk
	mkdir -p $(PLACE_DIR)
	$(call layout,flow/place.tcl,$(PLACE_DIR)/place.log)
	cat $(PLACE_DIR)/slack.rpt

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACE_DIR)/pfb.odb
	$(equivalence)

# Constraints of every mode against the limits, on the placed design
early: $(PLACE_DIR)/pfb.odb
	signoff run signoff/pfb.toml --early $(PLACE_DIR)/pfb.def

# Floorplan and scan targets
check: $(PLACE_DIR)/pfb.odb
	python3 scripts/check_floorplan.py $(PLACE_DIR)/pfb.def --floorplan $(FLOORPLAN_DIR)/pfb.def --scan

# Layout picture for the documents
image: doc/pfb_placed.png

doc/pfb_placed.png: $(PLACE_DIR)/pfb.odb flow/image.tcl
	IMAGE_DEF=$(PLACE_DIR)/pfb.def IMAGE_FILE=$(PLACE_DIR)/pfb.png IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/image.log; exit 1; }
	magick $(PLACE_DIR)/pfb.png -colors 64 PNG8:$@

# Every landing
ci:
	python3 -m pytest -q model
	signoff run signoff/pfb.toml --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) check
	$(MAKE) equivalence
	$(MAKE) early

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQ_DIR)
