# Global and detailed placement of pfb, timed at the slow corner

source flow/libraries.tcl
read_db $::env(FLOORPLAN_DIR)/pfb.odb
source flow/constraints.tcl

set out $::env(PLACE_DIR)
set block [ord::get_db_block]

# Every endpoint and port constrained
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "place: the constraints leave gaps"
}

# SRAM read data
# The macros' Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a file
# that names no capacitance unit, so the timer takes it in picofarads and no
# wire meets it. Repair would then buffer every read-data net, inside a path
# that has under 1 ns to spare, so those nets are left as synthesized.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# Revision field (specification, Revision field): both tie cells of every
# bit and the read nets stay as synthesized; repair would otherwise merge or
# remove them
set revision 0
foreach inst [$block getInsts] {
    if {[string match "u_regfile.u_revision.*" [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr revision
    }
}
if {$revision != 16} {
    error "place: $revision cells of the revision field, 16 expected"
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# Electrical repair and legal placement
# scan_en and test_mode are constant in the functional mode, but they switch
# in test and fan out to every flop, so their nets are buffered too.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Port buffers
# Every data port meets its logic through one buffer. The port's net is
# dont_touch from here on, so that no later repair or power recovery takes
# the buffer out and joins the port to the logic, which sign-off fails. The
# clock ports are left to the tree builder.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [regexp {^(clk|cfg_clk)$} [$bterm getName]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
        && [regexp {^sg13g2_(buf|inv)_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr port_nets
    }
}
puts "place: $port_nets port nets held between their port and buffer"

# Spare cells and the revision field, ahead of legal placement, so that the
# port buffers count for the spares' reach too
source flow/spares.tcl
detailed_placement

# Setup repair on the legal placement
# The timed global placement sizes and buffers while the cells are still
# spreading, so it leaves weak gates on wires that grew after it. This repair
# adds and removes no buffers, because its buffering put inverter pairs into
# the scan links.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning
detailed_placement
check_placement

# Placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > $out/paths.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 > $out/endpoints.rpt
report_worst_slack -max -digits 3 > $out/slack.rpt
report_tns -digits 3 >> $out/slack.rpt

# Worst accumulate path of each lane
set accumulators {}
foreach inst [$block getInsts] {
    if {[regexp $::env(ACCUMULATOR_PATTERN) [$inst getName] -> lane]} {
        dict lappend accumulators $lane "[$inst getName]/D"
    }
}
file delete $out/accumulate.rpt
foreach lane [lsort -integer [dict keys $accumulators]] {
    set pins [get_pins [dict get $accumulators $lane]]
    report_checks -path_delay max -to $pins -digits 3 -fields {slew cap fanout} >> $out/accumulate.rpt
}

write_db $out/pfb.odb
write_def $out/pfb.def
write_verilog $out/pfb.v
