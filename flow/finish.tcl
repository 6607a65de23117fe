# Fill cells, final database, DEF and netlist

source flow/corners.tcl
read_db $::env(ECO_DIR)/pfb.odb
source flow/constraints.tcl
source flow/timing_report.tcl

set out $::env(FINAL_DIR)
set block [ord::get_db_block]

# Fill
# Plain fill cells only, because the kit's decap cells break Metal1 spacing
# (M1.b) in the sign-off deck.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Router check of the filled layout
detailed_route -check_only -output_drc $out/drc.rpt
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "final: $antennas antenna violations"

# Written before extraction, which drops the router's patches
write_db $out/pfb.odb
write_def $out/pfb.def
write_verilog $out/pfb.v
write_verilog -include_pwr_gnd $out/pfb_power.v

# Final timing
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source flow/post_tree.tcl
report_stage_timing $out
report_accumulate $out/accumulate.rpt
