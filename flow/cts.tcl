# Clock trees, post-tree repair and legal placement, at both corners

source flow/corners.tcl
read_db $::env(PLACE_DIR)/pfb.odb
source flow/constraints.tcl

set out $::env(CTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The macros' clock pins are taken off clk before the tree and hung on an
# earlier point of it afterwards, so they lead their channel registers by
# MACRO_CLOCK_LEAD and the SRAM inputs' long hold needs few delay cells.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set clock_net [$block findNet clk]
foreach inst $macros {
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne $clock_net} {
            error "cts: [$inst getName]/$name is not on clk"
        }
        $iterm disconnect
    }
}

# Trees
# Leaves drive at most eight pins, the kit's fanout limit, which binds
# clock nets too.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_taps.tcl

source flow/post_tree.tcl

# Repair after the tree
estimate_parasitics -placement
repair_design
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# Post-tree timing
estimate_parasitics -placement
source flow/timing_report.tcl
report_macro_skew $macros $before $out/macro_skew.rpt
report_stage_timing $out

write_db $out/pfb.odb
write_def $out/pfb.def
