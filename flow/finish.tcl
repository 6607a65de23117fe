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

# Final timing, with the constraints, corners and parasitics of sign-off
# and in its order: parasitics, constraints behind the tree, parasitics
set ::final_timing 1
write_corner_parasitics $out
read_corner_parasitics $out
source flow/post_tree.tcl
read_corner_parasitics $out
report_stage_timing $out
report_accumulate $out/accumulate.rpt
report_register_skew {clk cfg_clk} {slow fast} $out/register_skew.rpt
