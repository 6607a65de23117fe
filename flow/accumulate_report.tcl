# Worst accumulate path of each lane at the slow corner, in sign-off conditions

package require json

set views $::env(VIEWS_DIR)
set report $::env(ACCUMULATE_REPORT)

# Slow corner alone, with the extracted parasitics of the hand-off views
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $views/pfb.v
link_design pfb
read_spef $views/pfb_slow.spef

# Functional constraints as sign-off reads them: 5% derates and 200 ps of
# setup uncertainty come from the SDC, port budgets follow the built tree.
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Accumulator registers of each lane
set accumulators {}
foreach cell [get_cells *] {
    if {[regexp $::env(ACCUMULATOR_PATTERN) [get_full_name $cell] -> lane]} {
        dict lappend accumulators $lane $cell
    }
}
if {[dict size $accumulators] == 0} {
    error "accumulate: no register matches ACCUMULATOR_PATTERN"
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Main stages of one path: clock latencies, clock to output, logic and
# buffering cells, wires, and the terms of the required time
proc stages {check period} {
    set launch [dict get [lindex [dict get $check source_clock_path] end] arrival]
    set points [dict get $check source_path]
    set output [lindex $points 0]
    set clock_to_q [expr {[dict get $output arrival] - $launch}]
    set logic 0.0
    set logic_cells 0
    set buffers 0.0
    set buffer_cells 0
    set wires 0.0
    set slowest {0.0 ""}
    set previous [dict get $output arrival]
    foreach {input output} [lrange $points 1 end-1] {
        set wires [expr {$wires + [dict get $input arrival] - $previous}]
        set delay [expr {[dict get $output arrival] - [dict get $input arrival]}]
        set cell [dict get $output cell]
        if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            set buffers [expr {$buffers + $delay}]
            incr buffer_cells
        } else {
            set logic [expr {$logic + $delay}]
            incr logic_cells
        }
        if {$delay > [lindex $slowest 0]} {
            set slowest [list $delay "[dict get $output instance] ($cell)"]
        }
        set previous [dict get $output arrival]
    }
    set end [lindex $points end]
    set wires [expr {$wires + [dict get $end arrival] - $previous}]
    set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
    set crpr [dict get $check crpr]
    set setup [dict get $check margin]
    set uncertainty [expr {$period + $capture + $crpr - $setup - [dict get $check required_time]}]
    list \
        "launch clock latency [ns $launch], clock to Q [ns $clock_to_q]" \
        "$logic_cells logic cells [ns $logic], $buffer_cells buffers and inverters [ns $buffers], wires [ns $wires]" \
        "slowest cell [ns [lindex $slowest 0]] at [lindex $slowest 1]" \
        "capture clock latency [ns $capture], uncertainty [ns $uncertainty], pessimism removed [ns $crpr], setup [ns $setup]"
}

set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set file [open $report w]
puts $file "Accumulate paths at the slow corner: pfb_slow.spef, [file tail $::env(SDC_FILE)] in mode func, times in ns"
puts $file ""
puts $file [format "%-4s  %-52s  %-40s  %8s  %8s  %7s  %10s" lane startpoint endpoint arrival required slack "loop slack"]
set details {}
foreach lane [lsort -integer [dict keys $accumulators]] {
    set cells [dict get $accumulators $lane]
    set data_pins [get_pins -of_objects $cells -filter {lib_pin_name == D}]
    set clock_pins [get_pins -of_objects $cells -filter {lib_pin_name == CLK}]
    set json $report.json
    report_checks -path_delay max -to $data_pins -format json > $json
    set handle [open $json]
    set text [read $handle]
    close $handle
    file delete $json
    set check [lindex [dict get [json::json2dict $text] checks] 0]
    if {$check eq ""} {
        error "accumulate: no path into lane $lane's accumulator"
    }

    # The loop proper, from the accumulator back into itself
    set loop [lindex [find_timing_paths -path_delay max -from $clock_pins -to $data_pins] 0]
    set loop_slack [expr {$loop eq "" ? "none" : [ns [$loop slack]]}]

    puts $file [format "%-4s  %-52s  %-40s  %8s  %8s  %7s  %10s" $lane \
        [dict get $check startpoint] [dict get $check endpoint] [ns [dict get $check data_arrival_time]] \
        [ns [dict get $check required_time]] [ns [dict get $check slack]] $loop_slack]
    lappend details "lane $lane" {*}[lmap line [stages $check $period] {string cat "  " $line}]
}
puts $file ""
puts $file [join $details "\n"]
puts $file ""

# Full paths
foreach lane [lsort -integer [dict keys $accumulators]] {
    set data_pins [get_pins -of_objects [dict get $accumulators $lane] -filter {lib_pin_name == D}]
    close $file
    report_checks -path_delay max -to $data_pins -digits 3 -fields {slew cap fanout} >> $report
    set file [open $report a]
}
close $file
puts "accumulate: [dict size $accumulators] lanes written to $report"
