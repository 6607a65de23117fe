# Timing of the final layout at one corner and mode, with or without its metal fill

set corner $::env(FILL_TIMING_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FILL_TIMING_DIR)
set session ${mode}_$corner
file mkdir $out

# Kit views of the corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners $corner
set libs [string toupper $corner]
read_liberty -corner $corner $::env(STDCELL_${libs}_LIB)
foreach lib $::env(SRAM_${libs}_LIBS) {
    read_liberty -corner $corner $lib
}

read_def $::env(FILL_TIMING_DEF)
source flow/constraints.tcl

# Fill as grounded metal
# Extraction skips the DEF's FILLS, so each fill rectangle becomes a shape of
# a ground net that connects to nothing. Extraction then counts the coupling
# to fill as capacitance to ground, which bounds floating fill from above.
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills]} {
    set net [odb::dbNet_create $block fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    }
}
puts "fill_timing: [llength $fills] fill rectangles as ground"

# Parasitics of the corner
# The kit's rules are nominal, and the corner's capacitance scale goes onto
# the SPEF's capacitance unit, as in the layout steps.
set nominal $out/${session}_nominal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal
set spef $out/$session.spef
set scale $::env(RCX_SCALE_$libs)
set in [open $nominal]
set file [open $spef w]
while {[gets $in line] >= 0 && ![string match {\*C_UNIT *} $line]} {
    puts $file $line
}
if {![regexp {^\*C_UNIT ([0-9.eE+-]+) PF$} $line -> unit]} {
    error "fill_timing: $nominal has no *C_UNIT line in PF"
}
puts $file "*C_UNIT [expr {$unit * $scale}] PF"
fcopy $in $file
close $in
close $file
file delete $nominal

# Constraints behind the tree, between two reads of the parasitics as in
# the final step
set ::final_timing 1
read_spef -corner $corner $spef
source flow/post_tree.tcl
read_spef -corner $corner $spef
file delete $spef

source flow/timing_report.tcl
set report $out/$session.rpt
set summary [open $report w]
puts $summary "layout [file tail $::env(FILL_TIMING_DEF)], [llength $fills] fill rectangles, mode $mode, corner $corner, capacitance x$scale"

# Worst setup and hold path
foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    puts $summary [format "%-5s slack %8.3f  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}
report_checks -path_delay max -scenes $corner -digits 3 -fields {slew cap fanout} > $out/${session}_setup.rpt
report_checks -path_delay min -scenes $corner -digits 3 -fields {slew cap fanout} > $out/${session}_hold.rpt

# Accumulate loops
# Worst path into each lane's accumulator, and the loop from the accumulator
# back into itself
if {$mode eq "func"} {
    set accumulators {}
    foreach cell [get_cells *] {
        if {[regexp $::env(ACCUMULATOR_PATTERN) [get_full_name $cell] -> lane]} {
            dict lappend accumulators $lane $cell
        }
    }
    if {[dict size $accumulators] == 0} {
        error "fill_timing: no register matches ACCUMULATOR_PATTERN"
    }
    file delete $out/${session}_accumulate.rpt
    foreach lane [lsort -integer [dict keys $accumulators]] {
        set cells [dict get $accumulators $lane]
        set data_pins [get_pins -of_objects $cells -filter {lib_pin_name == D}]
        set clock_pins [get_pins -of_objects $cells -filter {lib_pin_name == CLK}]
        set worst [lindex [find_timing_paths -path_delay max -scenes $corner -to $data_pins] 0]
        set loop [lindex [find_timing_paths -path_delay max -scenes $corner -from $clock_pins -to $data_pins] 0]
        puts $summary [format "accumulate lane %s slack %8.3f loop %8.3f  %s" $lane [get_property $worst slack] \
            [get_property $loop slack] [get_full_name [get_property $worst startpoint]]]
        report_checks -path_delay max -scenes $corner -to $data_pins -digits 3 -fields {slew cap fanout} \
            >> $out/${session}_accumulate.rpt
    }
}

# Clock arrival spread over the flops, and the tool's latency and skew
report_register_skew {clk cfg_clk} $corner $out/${session}_register_skew.rpt
set file [open $out/${session}_register_skew.rpt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+) at \S+: (\d+) flops} $line -> clock flops]} {
        set current $clock
    } elseif {[regexp {^\s+all\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> flops low mean high spread]} {
        puts $summary [format "latency %-7s flops %5d min %6.3f mean %6.3f max %6.3f spread %6.3f" \
            $current $flops $low $mean $high $spread]
    }
}
close $file
report_clock_skew -scenes $corner -digits 3 > $out/${session}_clock_skew.rpt
report_clock_latency -scenes $corner -digits 3 >> $out/${session}_clock_skew.rpt
close $summary
puts "fill_timing: [file tail $report]"
puts [exec cat $report]
