# Hand-off views of the final layout, one step a session
# Steps: layout (abstract and netlists), slow and fast (parasitics and timing
# model of that corner), func and shift (constraints of that mode).

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Libraries
# A corner's timing model is written with that corner alone loaded, because
# with both the fast model takes the slow corner's clock-to-output times.
if {$step in {slow fast}} {
    set corners $step
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${upper}_LIB)
    foreach lib $::env(SRAM_${upper}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(FINAL_DIR)/pfb.odb

if {$step eq "layout"} {
    # Abstract
    write_abstract_lef $out/pfb.lef

    # Netlists
    # Fill cells stay only in the netlist with supplies.
    write_verilog -remove_cells $::env(FILL_CELLS) $out/pfb.v
    write_verilog -include_pwr_gnd $out/pfb_power.v

} elseif {$step in {slow fast}} {
    source flow/via_resistance.tcl

    # Parasitics
    # The platform's rules are nominal only. As in sign-off, the slow corner
    # takes 12% more capacitance (max RC) and the fast one 12% less (min RC),
    # the spread of the kit's other rule sets, by the SPEF's unit.
    set scale [dict get {slow 1.12 fast 0.88} $step]
    set nominal $out/pfb_$step.nominal.spef
    set spef $out/pfb_$step.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    set in [open $nominal]
    set file [open $spef w]
    while {[gets $in line] >= 0 && $line ne "*C_UNIT 1 PF"} {
        puts $file $line
    }
    if {[eof $in]} {
        error "views: $nominal has no *C_UNIT line"
    }
    puts $file "*C_UNIT $scale PF"
    fcopy $in $file
    close $in
    close $file
    file delete $nominal
    read_spef $spef

    # Timing model of the functional mode
    set ::clock_tree_built 1
    set SIGNOFF_MODE func
    read_sdc flow/views.sdc
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -group_path_count 1 -format end -digits 3
    write_timing_model -library_name pfb_$step $out/pfb_$step.lib

} else {
    # Mode constraints
    # Port budgets count from the mean clock arrival at both corners.
    read_spef -corner slow $out/pfb_slow.spef
    read_spef -corner fast $out/pfb_fast.spef
    set ::clock_tree_built 1
    set SIGNOFF_MODE $step
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc $out/pfb_$step.sdc
}
