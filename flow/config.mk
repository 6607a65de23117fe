# Flow settings of pfb, by stage

# Design
export DESIGN_NAME = pfb
export PLATFORM = ihp-sg13g2
export LANES ?= 4
export RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/pfb.sdc
export THREADS ?= 4
PYTHON_EXE ?= python3

# Kit, as the platform of the open flow gives it, which sign-off reads too
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export SITE = CoreSite
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# Synthesis
# Clock gates, lockup latches and scan flops come only from the RTL and the
# scan scripts. The platform bars dfrbp_2 and sighold.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dllrq_1 sg13g2_dfrbp_2 sg13g2_sdf*

# Floorplan
export DIE_ASPECT = 1.3
export NOTCH_WIDTH = 0.35
export NOTCH_HEIGHT = 0.40
export CORE_MARGIN = 10
export CORE_UTILIZATION = 52
export FROZEN_DIE = 2794.08 2150.82
export MACRO_HALO = 20
export BANK_CHANNEL = 80
export READ_STRIP = 15.12
export READ_SLOT_BITS = 4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal4

# Power grid
export GRID_TM1_WIDTH = 4.0
export GRID_TM1_PITCH = 100.0

# Scan
# Every flop but the synchronizers' first stages becomes its scan twin.
export SCAN_CELLS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
	sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export SCAN_SKIP = \.meta(\\?\[[0-9]+\\?\])?[$$]
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_CFG_CLK = 1

# Placement
export PLACE_DENSITY = 0.60

# Reports
export ACCUMULATOR_PATTERN = ^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.acc\\?\[

# Spare cells (specification, Spare cells)
# Clusters on a lattice that puts every point within SPARE_PITCH (Manhattan)
# of one: rows SPARE_PITCH apart, points twice that apart in a row, every
# other row offset by half. The same lattice at half the pitch adds its
# points where a tile of that size holds SPARE_DENSE_CELLS cells of the
# control logic, and clusters are added until every placed cell is within
# SPARE_PITCH of one. The specification's reach, SPARE_REACH, leaves 10 um
# for what detailed placement and repair still move a cell. A cluster keeps
# SPARE_ROOM of rows free of other spares and keep-outs around it.
export SPARE_PITCH = 190
export SPARE_DENSE_CELLS = 150
export SPARE_REACH = 200
export SPARE_SEARCH = 150
export SPARE_ROOM = 10
export SPARE_ROW_WIDTH = 30.24
export SPARE_CONTROL = ^u_(sequencer|intake|wake|regfile|result|cfg_cdc)[.]
export SPARE_LIST = $(PLACE_DIR)/spares.txt

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80
export CTS_MAX_SKEW = 0.2
# The tree's cells and its skew on purpose are named, not left to the tree
# builder's reading of the netlist (specification, "Clock tree"): inverters
# for the tree, buffers where it needs them, and no skew on purpose beyond
# the macros' designed lead.
export CTS_CELLS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
	sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_USEFUL_SKEW = 0
export MACRO_CLOCK_LEAD = 1.0
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export HOLD_MARGIN = 0.03
export POWER_RECOVERY_MARGIN = 0.2
export HOLD_MARGIN_SRAM = 0.1

# Routing
# Capacity cuts for global routing, the least that still routes in detail
# quickly; deeper cuts left the centre of the die overflowing.
export ROUTE_ADJUST_METAL2 = 0.35
export ROUTE_ADJUST_METAL3 = 0.25
export ROUTE_ADJUST_UPPER = 0.1
export ROUTE_ITERATIONS = 100
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Capacitance of the slow (max RC) and fast (min RC) corners against the
# nominal rules, as sign-off extracts them
export RCX_SCALE_SLOW = 1.12
export RCX_SCALE_FAST = 0.88

# ECO
export ECO_SETUP_MARGIN = 0.05
export ECO_ELECTRICAL_MARGIN = 10
# Buffer put between a port and its loads where repair left none
export ECO_PORT_BUFFER = sg13g2_buf_4

# Fill and stream
# Metal fill keeps away from the clock nets and from the nets of setup paths
# with less slack than this (ns) at the slow corner. Paths above it keep
# their fill, which cost those under 1 ns up to 0.48 ns on the release
# layout, so the threshold holds only while make fill-timing shows it.
export FILL_KEEPOUT_SLACK = 0.5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
