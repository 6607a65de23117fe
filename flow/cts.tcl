# Clock trees, post-tree repair and legal placement, at both corners

source flow/corners.tcl
read_db $::env(PLACE_DIR)/pfb.odb
source flow/constraints.tcl

set out $::env(CTS_DIR)

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The macros' clock pins are taken off their stage's clock before the tree
# and hung on an earlier point of that stage's tree afterwards, so they lead
# their channel registers by MACRO_CLOCK_LEAD and the SRAM inputs' long hold
# needs few delay cells.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_clock_gates [dict create]
foreach inst $macros {
    set net [[$inst findITerm A_CLK] getNet]
    set source ""
    set gate ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [[[$iterm getInst] getMaster] getName]
                set gate [[$iterm getInst] getName]
            }
        }
        if {[$net getName] eq "clk"} {
            set source clk
        }
    }
    if {![regexp {^(clk|sg13g2_slgcp_1)$} $source]} {
        error "cts: [$inst getName]/A_CLK is neither on clk nor behind a clock gate"
    }
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne $net} {
            error "cts: [$inst getName]/$name is not on the net of A_CLK"
        }
        $iterm disconnect
    }
    dict set macro_clock_gates [$inst getName] $gate
}

# Trees
# Leaves drive at most eight pins, the kit's fanout limit, which binds
# clock nets too. A leaf's sinks lie within CTS_CLUSTER_DIAMETER, so that no
# leaf net reaches around the notch's inner corner, where the wire's way is
# far longer than the span that the tree builder sees. The cells come from
# CTS_CELLS and the skew on purpose from CTS_USEFUL_SKEW, because left to
# itself the tree builder chose both from incidental parts of the netlist:
# the spare flops turned its skew on purpose off and the spare clock gates
# turned inverters on (run 029).
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_CELLS) \
    -useful_skew $::env(CTS_USEFUL_SKEW)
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

# Power recovery
# Paths with more setup slack than POWER_RECOVERY_MARGIN give it up for
# smaller cells and fewer buffers. The margin covers what routing and
# extraction cost a path after the tree, so hold is repaired afterwards.
set area_before [cell_area]
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN)
puts [format "cts: power recovery, cell area %.0f -> %.0f um2" $area_before [cell_area]]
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
