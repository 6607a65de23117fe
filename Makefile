# pfb: synthesis, layout stages and their checks
# The tools behind each step are named in tools/tools.mk.

include flow/config.mk
include tools/tools.mk

BUILD ?= build
export SYNTH_DIR = $(BUILD)/synth
export FLOORPLAN_DIR = $(BUILD)/floorplan
export PLACE_DIR = $(BUILD)/place
export CTS_DIR = $(BUILD)/cts
export ROUTE_DIR = $(BUILD)/route
export FINAL_DIR = $(BUILD)/final
export ECO_DIR = $(BUILD)/eco
export EQ_DIR = $(BUILD)/equivalence
export SYNTH_NETLIST = $(SYNTH_DIR)/pfb.v

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/constraints.tcl flow/via_resistance.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
CTS_SCRIPTS = flow/cts.tcl flow/corners.tcl flow/constraints.tcl flow/via_resistance.tcl flow/clock_taps.tcl flow/clock_latency.tcl \
	flow/timing_report.tcl flow/post_tree.tcl
ROUTE_SCRIPTS = flow/route.tcl flow/corners.tcl flow/constraints.tcl flow/via_resistance.tcl flow/timing_report.tcl \
	flow/post_tree.tcl flow/clock_latency.tcl
FINAL_SCRIPTS = flow/finish.tcl flow/corners.tcl flow/constraints.tcl flow/via_resistance.tcl flow/timing_report.tcl \
	flow/post_tree.tcl flow/clock_latency.tcl flow/register_skew.tcl
ECO_SCRIPTS = flow/eco.tcl flow/corners.tcl flow/constraints.tcl flow/via_resistance.tcl flow/timing_report.tcl \
	flow/post_tree.tcl flow/clock_latency.tcl

.PHONY: all synth floorplan place cts route eco final gds fill-timing views power-sources equivalence early check check-final image image-routed image-layout signoff release ci clean
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(SYNTH_DIR)/pfb.v

$(SYNTH_DIR)/pfb.v: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk design.json
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
	python3 scripts/cell_count.py $(SYNTH_DIR)/pfb.v -o $(SYNTH_DIR)/units.rpt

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

# Clock trees, post-tree repair at both corners
cts: $(CTS_DIR)/pfb.odb

$(CTS_DIR)/pfb.odb: $(PLACE_DIR)/pfb.odb $(CTS_SCRIPTS) $(SDC_FILE) flow/config.mk
	mkdir -p $(CTS_DIR)
	$(call layout,flow/cts.tcl,$(CTS_DIR)/cts.log)
	cat $(CTS_DIR)/slack.rpt $(CTS_DIR)/macro_skew.rpt

# Global route, antenna repair and detailed route
route: $(ROUTE_DIR)/pfb.odb

$(ROUTE_DIR)/pfb.odb: $(CTS_DIR)/pfb.odb $(ROUTE_SCRIPTS) $(SDC_FILE) flow/config.mk
	mkdir -p $(ROUTE_DIR)
	$(call layout,flow/route.tcl,$(ROUTE_DIR)/route.log)
	cat $(ROUTE_DIR)/slack.rpt

# Repair of the last violations on the routed database
eco: $(ECO_DIR)/pfb.odb

$(ECO_DIR)/pfb.odb: $(ROUTE_DIR)/pfb.odb $(ECO_SCRIPTS) $(SDC_FILE) flow/config.mk
	mkdir -p $(ECO_DIR)
	$(call layout,flow/eco.tcl,$(ECO_DIR)/eco.log)
	cat $(ECO_DIR)/slack.rpt

# Fill, final database, DEF and netlist
final: $(FINAL_DIR)/pfb.odb

$(FINAL_DIR)/pfb.odb: $(ECO_DIR)/pfb.odb $(FINAL_SCRIPTS) $(SDC_FILE) flow/config.mk
	mkdir -p $(FINAL_DIR)
	$(call layout,flow/finish.tcl,$(FINAL_DIR)/final.log)
	cat $(FINAL_DIR)/slack.rpt

# IR feed points of the sign-off configuration, from the final layout's straps
power-sources: $(FINAL_DIR)/pfb.odb scripts/feed_points.py
	python3 scripts/feed_points.py $(FINAL_DIR)/pfb.def -o signoff/pfb_power.toml

# Wires that the metal fill keeps away from: clock nets, and the nets of
# setup paths under FILL_KEEPOUT_SLACK at the slow corner, in each mode
FILL_KEEPOUT = $(FINAL_DIR)/fill_keepout_func.txt $(FINAL_DIR)/fill_keepout_shift.txt

$(FINAL_DIR)/fill_keepout_%.txt: $(FINAL_DIR)/pfb.odb flow/fill_keepout.tcl flow/constraints.tcl flow/via_resistance.tcl \
		flow/post_tree.tcl $(SDC_FILE) flow/config.mk
	$(call layout,flow/fill_keepout.tcl,$(FINAL_DIR)/fill_keepout_$*.log)
	grep '^fill_keepout:' $(FINAL_DIR)/fill_keepout_$*.log

$(FINAL_DIR)/fill_keepout_%.txt: export SIGNOFF_MODE = $*

# Layout stream with the kit's cells and SRAMs, then Activ and metal fill
gds: $(FINAL_DIR)/pfb.gds

$(FINAL_DIR)/pfb.gds: $(FINAL_DIR)/pfb.odb $(FILL_KEEPOUT) flow/gds.py flow/fill.py
	$(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/pfb.def $(FINAL_DIR)/pfb_stream.gds > $(FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	tail -3 $(FINAL_DIR)/gds.log
	$(PYTHON_EXE) flow/fill.py $(FINAL_DIR)/pfb_stream.gds $(FINAL_DIR)/pfb.def $@ $(FILL_KEEPOUT) > $(FINAL_DIR)/fill.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/fill.log; exit 1; }
	cat $(FINAL_DIR)/fill.log

# Timing of the filled layout against the unfilled one, the fill taken as
# grounded metal, in each mode at both corners
FILL_TIMING_OUT ?= $(BUILD)/fill_timing
FILL_TIMING_SESSIONS = func_slow func_fast shift_slow shift_fast

fill-timing: $(foreach session,$(FILL_TIMING_SESSIONS),$(FILL_TIMING_OUT)/plain/$(session).rpt \
		$(FILL_TIMING_OUT)/filled/$(session).rpt) scripts/fill_timing_table.py
	python3 scripts/fill_timing_table.py $(FILL_TIMING_OUT)/plain $(FILL_TIMING_OUT)/filled > $(FILL_TIMING_OUT)/table.txt \
		|| { cat $(FILL_TIMING_OUT)/table.txt; exit 1; }
	cat $(FILL_TIMING_OUT)/table.txt

$(FILL_TIMING_OUT)/pfb_fill.def: $(FINAL_DIR)/pfb.gds scripts/fill_def.py
	mkdir -p $(FILL_TIMING_OUT)
	$(PYTHON_EXE) scripts/fill_def.py $(FINAL_DIR)/pfb.gds $(FINAL_DIR)/pfb.def $@ > $(FILL_TIMING_OUT)/fill_def.log 2>&1 \
		|| { tail -20 $(FILL_TIMING_OUT)/fill_def.log; exit 1; }

FILL_TIMING_SCRIPTS = flow/fill_timing.tcl flow/constraints.tcl flow/via_resistance.tcl flow/post_tree.tcl \
	flow/clock_latency.tcl flow/timing_report.tcl flow/register_skew.tcl $(SDC_FILE)

$(FILL_TIMING_OUT)/plain/%.rpt: $(FINAL_DIR)/pfb.odb $(FILL_TIMING_SCRIPTS)
	mkdir -p $(@D)
	$(call layout,flow/fill_timing.tcl,$(@D)/$*.log)

$(FILL_TIMING_OUT)/filled/%.rpt: $(FILL_TIMING_OUT)/pfb_fill.def $(FILL_TIMING_SCRIPTS)
	mkdir -p $(@D)
	$(call layout,flow/fill_timing.tcl,$(@D)/$*.log)

$(FILL_TIMING_OUT)/plain/%.rpt: export FILL_TIMING_DEF = $(FINAL_DIR)/pfb.def
$(FILL_TIMING_OUT)/filled/%.rpt: export FILL_TIMING_DEF = $(FILL_TIMING_OUT)/pfb_fill.def
$(FILL_TIMING_OUT)/%.rpt: export FILL_TIMING_DIR = $(@D)
$(FILL_TIMING_OUT)/%.rpt: export SIGNOFF_MODE = $(firstword $(subst _, ,$(notdir $*)))
$(FILL_TIMING_OUT)/%.rpt: export FILL_TIMING_CORNER = $(lastword $(subst _, ,$(notdir $*)))

# Hand-off views of the final layout and their checks
export VIEWS_DIR = $(BUILD)/views
MODELS_DIR ?= $(VIEWS_DIR)/models
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,pfb.lef pfb.v pfb_power.v pfb_slow.lib pfb_fast.lib pfb_shift_slow.lib \
	pfb_shift_fast.lib pfb_slow.spef pfb_fast.spef pfb_func.sdc pfb_shift.sdc)

# Each view is read back by the tool that consumes it, and any warning fails.
# The trial route from the notch may only warn of the kit's LEF58 rules that
# the router skips, of running without timing, and of the stub's blocked edge
# gcells.
VIEW_CHECKS = $(addprefix $(VIEWS_DIR)/,check_abstract.log check_netlist.log check_liberty.log check_gds.log)

views: $(VIEW_FILES) $(FINAL_DIR)/pfb.gds $(VIEWS_DIR)/accumulate.rpt $(MODELS_DIR)/compare.rpt
	openroad -exit -no_splash -threads $(THREADS) flow/check_abstract.tcl > $(VIEWS_DIR)/check_abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/check_abstract.log; exit 1; }
	openroad -exit -no_splash -threads $(THREADS) flow/check_abutment.tcl > $(VIEWS_DIR)/check_abutment.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/check_abutment.log; exit 1; }
	VIEWS_CHECK=netlist sta -exit -no_splash -threads $(THREADS) flow/check_views.tcl > $(VIEWS_DIR)/check_netlist.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/check_netlist.log; exit 1; }
	VIEWS_CHECK=liberty sta -exit -no_splash -threads $(THREADS) flow/check_views.tcl > $(VIEWS_DIR)/check_liberty.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/check_liberty.log; exit 1; }
	$(PYTHON_EXE) flow/check_gds.py $(FINAL_DIR)/pfb.gds $(VIEWS_DIR)/pfb.lef $(FINAL_DIR)/pfb.def > $(VIEWS_DIR)/check_gds.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/check_gds.log; exit 1; }
	python3 scripts/check_spares.py $(FINAL_DIR)/pfb.def --placed $(SPARE_LIST) --list $(VIEWS_DIR)/pfb_spares.txt --map $(VIEWS_DIR)/pfb_spares_map.txt \
		> $(VIEWS_DIR)/check_spares.log 2>&1 || { cat $(VIEWS_DIR)/check_spares.log; exit 1; }
	! grep -E '^(Warning|\[WARNING)' $(VIEW_CHECKS)
	! grep -E '^\[WARNING' $(VIEWS_DIR)/check_abutment.log | grep -vE 'DRT-0349|GRT-0300|GRT-0115'
	grep -h '^views:' $(VIEWS_DIR)/check_abstract.log $(VIEWS_DIR)/check_abutment.log $(filter-out %/check_abstract.log,$(VIEW_CHECKS))
	cat $(MODELS_DIR)/compare.rpt

# Timing models against the netlist, port by port: each side timed at each
# corner under the same top-level conditions (flow/check_models.tcl), then
# compared within the tolerance of the integration notes. The second
# condition is a slower input edge and a heavier load than the SDC's.
export MODELS_EDGE_SLEW = 0.25
export MODELS_CLOCK_SLEW = 0.15
export MODELS_EDGE_LOAD = 0.1
# Models for a chip with another derate than the block's (a fraction, such
# as 0.08; integration notes, "Hand-off views"), written into a folder of
# their own: make views MODELS_DERATE=0.08 VIEWS_DIR=build/views_8
export MODELS_DERATE ?=

$(MODELS_DIR)/netlist_%.txt: $(VIEWS_DIR)/pfb.v $(VIEWS_DIR)/pfb_%.spef flow/check_models.tcl $(SDC_FILE)
	mkdir -p $(@D)
	MODELS_SIDE=netlist MODELS_CORNER=$* MODELS_OUT=$@ sta -exit -no_splash -threads $(THREADS) flow/check_models.tcl \
		> $(@D)/netlist_$*.log 2>&1 || { rm -f $@; tail -20 $(@D)/netlist_$*.log; exit 1; }
	! grep -E '^Warning' $(@D)/netlist_$*.log

$(MODELS_DIR)/model_func_%.txt: $(VIEWS_DIR)/pfb_%.lib flow/check_models.tcl $(SDC_FILE)
	mkdir -p $(@D)
	MODELS_SIDE=model MODELS_MODE=func MODELS_CORNER=$* MODELS_OUT=$@ sta -exit -no_splash -threads $(THREADS) \
		flow/check_models.tcl > $(@D)/model_func_$*.log 2>&1 || { rm -f $@; tail -20 $(@D)/model_func_$*.log; exit 1; }
	! grep -E '^Warning' $(@D)/model_func_$*.log

$(MODELS_DIR)/model_shift_%.txt: $(VIEWS_DIR)/pfb_shift_%.lib flow/check_models.tcl $(SDC_FILE)
	mkdir -p $(@D)
	MODELS_SIDE=model MODELS_MODE=shift MODELS_CORNER=$* MODELS_OUT=$@ sta -exit -no_splash -threads $(THREADS) \
		flow/check_models.tcl > $(@D)/model_shift_$*.log 2>&1 || { rm -f $@; tail -20 $(@D)/model_shift_$*.log; exit 1; }
	! grep -E '^Warning' $(@D)/model_shift_$*.log

MODELS_TABLES = $(foreach corner,slow fast,$(MODELS_DIR)/netlist_$(corner).txt $(MODELS_DIR)/model_func_$(corner).txt \
	$(MODELS_DIR)/model_shift_$(corner).txt)

$(MODELS_DIR)/compare.rpt: $(MODELS_TABLES) scripts/compare_models.py
	python3 scripts/compare_models.py $(MODELS_DIR) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Worst accumulate path of each lane at the slow corner, from the views
$(VIEWS_DIR)/accumulate.rpt: $(VIEWS_DIR)/pfb.v $(VIEWS_DIR)/pfb_slow.spef flow/accumulate_report.tcl $(SDC_FILE)
	ACCUMULATE_REPORT=$@ sta -exit -no_splash -threads $(THREADS) flow/accumulate_report.tcl > $(VIEWS_DIR)/accumulate.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/accumulate.log; exit 1; }
	! grep -E '^Warning' $(VIEWS_DIR)/accumulate.log
	sed -n '1,/^lane 0$$/p' $@ | head -n -1

$(VIEWS_DIR)/pfb.lef $(VIEWS_DIR)/pfb.v $(VIEWS_DIR)/pfb_power.v &: $(FINAL_DIR)/pfb.odb flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	$(call layout,flow/views.tcl,$(VIEWS_DIR)/layout.log)

$(VIEWS_DIR)/pfb_%.lib $(VIEWS_DIR)/pfb_%.spef: $(FINAL_DIR)/pfb.odb flow/views.tcl flow/via_resistance.tcl flow/views.sdc $(SDC_FILE)
	mkdir -p $(VIEWS_DIR)
	$(call layout,flow/views.tcl,$(VIEWS_DIR)/$*.log)

# The shift mode's models reuse the corner's parasitics
$(VIEWS_DIR)/pfb_shift_%.lib: $(VIEWS_DIR)/pfb_%.spef flow/views.tcl flow/via_resistance.tcl flow/views.sdc $(SDC_FILE)
	$(call layout,flow/views.tcl,$(VIEWS_DIR)/shift_$*.log)

$(VIEWS_DIR)/pfb_%.sdc: $(VIEWS_DIR)/pfb_slow.spef $(VIEWS_DIR)/pfb_fast.spef flow/views.tcl $(SDC_FILE)
	$(call layout,flow/views.tcl,$(VIEWS_DIR)/$*.log)

$(VIEWS_DIR)/pfb.lef $(VIEWS_DIR)/pfb.v $(VIEWS_DIR)/pfb_power.v: export VIEWS_STEP = layout
$(VIEWS_DIR)/pfb_%.lib $(VIEWS_DIR)/pfb_%.spef $(VIEWS_DIR)/pfb_%.sdc: export VIEWS_STEP = $*
$(VIEWS_DIR)/pfb_shift_%.lib: export VIEWS_STEP = shift_$*

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACE_DIR)/pfb.odb
	$(equivalence)

# Units proved alone against their RTL, register by register
include tools/unit_equivalence.mk
UNIT_EQ_DIR ?= $(BUILD)/equivalence_units
EQUIVALENCE_UNITS = u_cn0

equivalence-units: $(foreach unit,$(EQUIVALENCE_UNITS),equivalence-synth-$(unit) equivalence-final-$(unit))

equivalence-synth-%: $(SYNTH_DIR)/pfb.v
	$(call equivalence_unit,$(SYNTH_DIR)/pfb.v,$(UNIT_EQ_DIR)/synth_$*,$*)

equivalence-final-%: $(FINAL_DIR)/pfb.odb
	$(call equivalence_unit,$(FINAL_DIR)/pfb.v,$(UNIT_EQ_DIR)/final_$*,$*)

# Constraints of every mode against the limits, on the placed design
early: $(PLACE_DIR)/pfb.odb
	signoff run signoff/pfb.toml --early $(PLACE_DIR)/pfb.def

# Trial of a metal-only change of the revision field on a copy of the final
# layout: the changed bits' nets move to the other cell of their pair and are
# routed again; the router may leave only the final layout's markers (the
# pins' own at the notch's edge), the stream of the result must equal the
# release's on every base layer, and the field must read the new value
REVISION_DIR ?= $(BUILD)/revision
REVISION_VALUE ?= 0x03

revision-trial: $(FINAL_DIR)/pfb.gds flow/revision_eco.tcl scripts/compare_base.py scripts/check_spares.py
	rm -rf $(REVISION_DIR)
	mkdir -p $(REVISION_DIR)
	$(call layout,flow/revision_eco.tcl,$(REVISION_DIR)/eco.log)
	grep '^revision:' $(REVISION_DIR)/eco.log
	test $$(grep -c '^violation type' $(REVISION_DIR)/drc.rpt) -eq $$(grep -c '^violation type' $(FINAL_DIR)/drc.rpt) \
		|| { echo "revision: the router's markers differ from the final layout's"; exit 1; }
	python3 scripts/check_spares.py $(REVISION_DIR)/pfb.def --placed $(SPARE_LIST) --revision $(REVISION_VALUE) \
		> $(REVISION_DIR)/check_spares.log 2>&1 || { cat $(REVISION_DIR)/check_spares.log; exit 1; }
	grep 'revision field' $(REVISION_DIR)/check_spares.log
	$(PYTHON_EXE) flow/gds.py $(REVISION_DIR)/pfb.def $(REVISION_DIR)/pfb_stream.gds > $(REVISION_DIR)/gds.log 2>&1 \
		|| { tail -20 $(REVISION_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/compare_base.py $(FINAL_DIR)/pfb_stream.gds $(REVISION_DIR)/pfb_stream.gds \
		> $(REVISION_DIR)/compare.log 2>&1 || { cat $(REVISION_DIR)/compare.log; exit 1; }
	cat $(REVISION_DIR)/compare.log

revision-trial: export REVISION_DIR := $(REVISION_DIR)
revision-trial: export REVISION_VALUE := $(REVISION_VALUE)

.PHONY: revision-trial

# Floorplan and scan targets, then the spare cells and the revision field
check: $(PLACE_DIR)/pfb.odb
	python3 scripts/check_floorplan.py $(PLACE_DIR)/pfb.def --floorplan $(FLOORPLAN_DIR)/pfb.def --scan
	python3 scripts/check_spares.py $(PLACE_DIR)/pfb.def --placed $(SPARE_LIST)

# The same on the final layout, where the spares must stand as placed
check-final: $(FINAL_DIR)/pfb.odb
	python3 scripts/check_floorplan.py $(FINAL_DIR)/pfb.def --floorplan $(FLOORPLAN_DIR)/pfb.def --scan
	python3 scripts/check_spares.py $(FINAL_DIR)/pfb.def --placed $(SPARE_LIST)

# Layout picture for the documents
image: doc/pfb_placed.png

doc/pfb_placed.png: $(PLACE_DIR)/pfb.odb flow/image.tcl
	IMAGE_DEF=$(PLACE_DIR)/pfb.def IMAGE_FILE=$(PLACE_DIR)/pfb.png IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/image.log; exit 1; }
	magick $(PLACE_DIR)/pfb.png -colors 64 PNG8:$@

# Routed layout picture
image-routed: doc/pfb_routed.png

doc/pfb_routed.png: $(FINAL_DIR)/pfb.odb flow/image.tcl
	IMAGE_DEF=$(FINAL_DIR)/pfb.def IMAGE_FILE=$(FINAL_DIR)/pfb.png IMAGE_WIDTH=900 IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/image.tcl > $(FINAL_DIR)/image.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/image.log; exit 1; }
	magick $(FINAL_DIR)/pfb.png -colors 64 PNG8:$@

# Floorplan picture of the final layout: outline, macros, cells, pins and
# TopMetal1 straps, without signal wires
image-layout: doc/pfb_layout.png

doc/pfb_layout.png: $(FINAL_DIR)/pfb.odb flow/image.tcl
	IMAGE_DEF=$(FINAL_DIR)/pfb.def IMAGE_FILE=$(FINAL_DIR)/pfb_layout.png IMAGE_WIDTH=900 IMAGE_PLAN=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(THREADS) flow/image.tcl > $(FINAL_DIR)/image_layout.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/image_layout.log; exit 1; }
	magick $(FINAL_DIR)/pfb_layout.png -colors 32 PNG8:$@

# Whole sign-off from the committed sources: layout, views, the project's own
# checks on the final layout, then the sign-off command
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=

# The cadence case's epoch and wait windows follow, measured by the power
# check on the same build, each in a folder of its own.
signoff: views check-final check-density fill-timing scan-shift xcheck crossing held-words idle-lockstep equivalence-units
	signoff run signoff/pfb.toml -D build=$(BUILD) $(SIGNOFF_FLAGS)
	$(MAKE) wake-current power-windows

# Current of each compute stage and the steps of the wake-up, from the busy
# window's power
wake-current:
	python3 scripts/wake_current.py $(BUILD)/signoff/pfb/power/instances.tsv $(FINAL_DIR)/pfb.def

# Power over the cadence case's epoch and wait windows. The epoch's goals
# include the specification's bench and die figures, so its run measures them
# too.
power-windows:
	signoff run signoff/pfb_epoch.toml -D build=$(BUILD) --only bench,placement,power,goals --out $(BUILD)/signoff/pfb_epoch
	signoff run signoff/pfb_wait.toml -D build=$(BUILD) --only power --out $(BUILD)/signoff/pfb_wait

.PHONY: wake-current power-windows

# Release bars on the build that make signoff left: nothing may stand open
release:
	signoff run signoff/pfb.toml -D build=$(BUILD) --release

# Every landing
ci:
	python3 -m pytest -q model
	signoff run signoff/pfb.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) check
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) xcheck
	$(MAKE) crossing
	$(MAKE) held-words
	$(MAKE) idle-lockstep

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(EQ_DIR) $(FILL_TIMING_OUT)

# Density of the filled layout over the L, globally and per window
check-density: $(FINAL_DIR)/pfb.gds scripts/check_density.py
	$(PYTHON_EXE) scripts/check_density.py $(FINAL_DIR)/pfb.gds $(FINAL_DIR)/pfb.def > $(FINAL_DIR)/check_density.log 2>&1 \
		|| { cat $(FINAL_DIR)/check_density.log; exit 1; }
	cat $(FINAL_DIR)/check_density.log

.PHONY: check-density

# Scan shift of the final netlist through every chain
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift

scan-shift: $(FINAL_DIR)/pfb.odb
	python3 scripts/scan_shift.py --netlist $(FINAL_DIR)/pfb.v --def $(FINAL_DIR)/pfb.def \
		--liberty $(STDCELL_SLOW_LIB) --out $(SCAN_SHIFT_DIR)

# Power of the scan shift at the typical corner: the same shift of the final
# netlist writes its switching activity, which the timer reads with the
# shift mode's constraints and the final layout's nominal parasitics. An
# estimate for the tester's power budget; sign-off's power check runs only
# the functional workload.
SCAN_POWER_DIR ?= $(BUILD)/scan_power
export STDCELL_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export MIN_ANNOTATED_PCT = 95

scan-power: $(FINAL_DIR)/pfb.odb flow/scan_power.tcl tb/scan_power_tb.sv
	rm -rf $(SCAN_POWER_DIR)
	mkdir -p $(SCAN_POWER_DIR)
	python3 scripts/scan_shift.py --netlist $(FINAL_DIR)/pfb.v --def $(FINAL_DIR)/pfb.def \
		--liberty $(STDCELL_SLOW_LIB) --out $(SCAN_POWER_DIR)/sim --saif $(SCAN_POWER_DIR)/shift.saif \
		> $(SCAN_POWER_DIR)/sim.log 2>&1 || { tail -20 $(SCAN_POWER_DIR)/sim.log; exit 1; }
	tail -1 $(SCAN_POWER_DIR)/sim.log
	SCAN_POWER_DIR=$(SCAN_POWER_DIR) SCAN_POWER_SAIF=$(SCAN_POWER_DIR)/shift.saif \
		sta -exit -no_splash -threads $(THREADS) flow/scan_power.tcl > $(SCAN_POWER_DIR)/power.log 2>&1 \
		|| { tail -20 $(SCAN_POWER_DIR)/power.log; exit 1; }
	grep '^scan_power:' $(SCAN_POWER_DIR)/power.log

.PHONY: scan-power

# Outputs known through reset, in four states
include tools/xcheck.mk
XCHECK_DIR ?= $(BUILD)/xcheck
PDK_ROOT ?= /opt/pdk
KIT_MODELS = $(foreach macro,$(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
	$(foreach file,sg13g2_udp sg13g2_stdcell,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/$(file).v)

xcheck: $(RTL_FILES) tb/xcheck_tb.sv
	$(call xcheck,$(KIT_MODELS))

# A register reset swept across a configuration copy's apply, a record
# offered around it: every result against the model's for the sets that may
# serve it, and CFG_LANDED against the sets applied
include tools/crossing.mk
CROSSING_DIR ?= $(BUILD)/crossing
CROSSING_SETS = tests/cases/crossing_sets.hex

crossing: $(RTL_FILES) tb/crossing_tb.sv $(CROSSING_SETS)
	$(call crossing,$(KIT_MODELS))

# Either reset swept over the phase of the crossing's handshakes: no held
# word changes while the other side may still load it, every load finds its
# word unchanged for a period of the loading clock, and both handshakes run
# again after each reset
include tools/held_words.mk
HELD_WORDS_DIR ?= $(BUILD)/held_words

held-words: $(RTL_FILES) tb/held_words_tb.sv
	$(call held_words,$(KIT_MODELS))

# Every output of the RTL, before every edge of either clock, against a copy
# whose four stage gates never close. A longer run takes LOCKSTEP_CYCLES (each
# run's compute cycles) or LOCKSTEP_SEEDS on the command line.
LOCKSTEP_DIR ?= $(BUILD)/idle_lockstep
LOCKSTEP_CYCLES ?= 400000
LOCKSTEP_SEEDS ?= 1 2 3 4

idle-lockstep: $(RTL_FILES) tb/idle_lockstep_tb.sv tb/cells_lockstep.sv scripts/idle_lockstep.py
	python3 scripts/idle_lockstep.py --out $(LOCKSTEP_DIR) --cycles $(LOCKSTEP_CYCLES) --seeds $(LOCKSTEP_SEEDS) \
		--jobs $(THREADS)

.PHONY: scan-shift xcheck crossing held-words idle-lockstep equivalence-units
