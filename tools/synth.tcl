# Synthesis of pfb with gatesyn: gatesyn tools/synth.tcl
# Its inputs come from the variables that the Makefile exports.

set out $::env(SYNTH_DIR)
set lanes $::env(LANES)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers follow the RTL one to one, so that the structural checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules for the cell count, with optimization across their borders
set_keep_hierarchy -all -across

read_rtl -top pfb -parameter LANES=$lanes {*}$::env(RTL_FILES)

# The revision field keeps both tie cells of every bit, the unread one too
set_dont_touch [get_cells -hierarchical *u_revision*]

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 10 > $out/paths.rpt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/pfb.v
