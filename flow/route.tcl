# Global route, repair on its wires, antenna repair and detailed route

source flow/corners.tcl
read_db $::env(CTS_DIR)/pfb.odb
source flow/constraints.tcl
estimate_parasitics -placement
source flow/post_tree.tcl

set out $::env(ROUTE_DIR)
set block [ord::get_db_block]
source flow/timing_report.tcl

# Global route
# Metal2 is cut most because the cells' pins and their access crowd it, and
# Metal3 next.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -guide_file $out/pfb.guide \
    -congestion_report_file $out/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -guide_file $out/pfb.guide -congestion_report_file $out/congestion.rpt

# Antennas on the global routes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

estimate_parasitics -global_routing
report_stage_timing $out global_route_

# Detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "route: $antennas antenna violations"

write_db $out/pfb.odb
write_def $out/pfb.def

# Routed timing
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage_timing $out
