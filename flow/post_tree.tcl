# Constraints behind the built tree
# Port budgets follow the tree through the mean clock arrival, so the SDC is
# read again once clocks are propagated.

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM hold margin
# Hold into the macros is repaired with HOLD_MARGIN_SRAM more than elsewhere,
# because their hold tables are far steeper than the cells'. The margin is
# the flow's own, as an uncertainty on the macros' clock pins, so the final
# report, which reads as sign-off does, leaves it out.
if {![info exists ::final_timing]} {
    set sram_hold [expr {0.05 + $::env(HOLD_MARGIN_SRAM)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_clock_uncertainty -hold $sram_hold [get_pins "[$inst getName]/A_CLK [$inst getName]/A_BIST_CLK"]
        }
    }
}
