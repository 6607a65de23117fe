# Power of the scan shift, from the final netlist and the shift's activity
#
# Typical corner (1.20 V, 25 C), the shift mode's constraints, the flow's
# extraction of the final layout at nominal capacitance, and the switching
# activity of the scan shift simulation (scan_shift.py --saif) over every
# shift cycle after reset. Glitches are not counted, as the simulation has no
# delays. The run fails when the activity file annotates less than
# MIN_ANNOTATED_PCT of the pins that need an activity, or reports no power.

set out $::env(SCAN_POWER_DIR)
set saif $::env(SCAN_POWER_SAIF)
set min_annotated $::env(MIN_ANNOTATED_PCT)

read_liberty $::env(STDCELL_TYP_LIB)
foreach lib $::env(SRAM_TYP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FINAL_DIR)/pfb.v
link_design pfb

set SIGNOFF_MODE shift
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The shift mode leaves scan_en free for the capture cycles; the chains shift
# with it high, as in the simulation
set_case_analysis 1 [get_ports scan_en]

# Nominal parasitics
# The final stage writes the slow corner's SPEF with the capacitance unit
# scaled by RCX_SCALE_SLOW (flow/corners.tcl); the nominal extraction is
# that file with the unit scaled back.
set nominal $out/pfb_nominal.spef
set in [open $::env(FINAL_DIR)/pfb_slow.spef]
set file [open $nominal w]
while {[gets $in line] >= 0 && ![string match {\*C_UNIT *} $line]} {
    puts $file $line
}
if {![regexp {^\*C_UNIT ([0-9.eE+-]+) PF$} $line -> unit]} {
    error "scan_power: $::env(FINAL_DIR)/pfb_slow.spef has no *C_UNIT line in PF"
}
puts $file "*C_UNIT [expr {$unit / $::env(RCX_SCALE_SLOW)}] PF"
fcopy $in $file
close $in
close $file
read_spef $nominal
file delete $nominal

# Activity of the shift
read_saif -scope scan_power_tb/u_shift/dut $saif
report_activity_annotation > $out/annotation.rpt
set file [open $out/annotation.rpt]
set annotation [read $file]
close $file
puts $annotation
# Pin activities by source, one line each: saif, the others, unannotated
set annotated 0
set pins 0
foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        error "scan_power: FAIL unparsed line in the activity annotation report: $line"
    }
    incr pins $count
    if {$source eq "saif"} {
        set annotated $count
    }
}
if {$pins == 0} {
    error "scan_power: FAIL the activity annotation report counts no pins"
}
set pct [expr {100.0 * $annotated / $pins}]
puts [format "scan_power: %d of %d pins annotated (%.1f%%)" $annotated $pins $pct]
if {$pct < $min_annotated} {
    error [format "scan_power: FAIL only %.1f%% of pins annotated, below %s%%" $pct $min_annotated]
}

report_power > $out/power.rpt
set file [open $out/power.rpt]
set power [read $file]
close $file
puts $power
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]
    || ![string is double -strict $total] || $total <= 0} {
    error "scan_power: FAIL no total power in $out/power.rpt"
}
puts [format "scan_power: %.3f mW in shift at the typical corner" [expr {$total * 1e3}]]
