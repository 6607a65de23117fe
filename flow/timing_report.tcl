# Timing reports of the layout stages

source flow/clock_latency.tcl
source flow/register_skew.tcl

# Slack at each corner
proc report_stage_timing {out {prefix ""}} {
    set report $out/${prefix}slack.rpt
    file delete $report
    foreach corner {slow fast} {
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 3
            }
            set worst ""
            foreach {-> slack} [regexp -all -inline {\s([-0-9.]+) \((?:MET|VIOLATED)\)} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set line [format "%-5s %s worst slack %s" $corner [expr {$delay eq "max" ? "setup" : "hold "}] $worst]
            puts $line
            set file [open $report a]
            puts $file $line
            close $file
        }
    }
    report_worst_slack -max -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -min -digits 3 >> $report
    report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -fields {slew cap fanout} > $out/${prefix}paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 -fields {slew cap fanout} > $out/${prefix}hold_paths.rpt
    report_checks -path_delay max -scenes slow -group_path_count 50 -format end -digits 3 > $out/${prefix}endpoints.rpt
    report_checks -path_delay min -scenes fast -group_path_count 50 -format end -digits 3 > $out/${prefix}hold_endpoints.rpt
    report_clock_skew -digits 3 > $out/${prefix}clock_skew.rpt
    report_clock_latency -digits 3 >> $out/${prefix}clock_skew.rpt
}

# Macro clock lead over the channel registers, and the hold cells in front
# of each macro
proc report_macro_skew {macros before report} {
    set file [open $report w]
    puts $file [format "%-28s %6s %8s %8s %8s %8s %8s %8s %6s" macro regs \
        slow_pin slow_regs slow_lead fast_pin fast_regs fast_lead hold]
    set channels [dict create]
    foreach inst $macros {
        set name [$inst getName]
        set pins [channel_clock_pins $inst]
        set row [list $name [llength $pins]]
        foreach corner {slow fast} {
            set pin [clock_latency [get_pins $name/A_CLK] $corner]
            set regs [mean_latency $pins $corner]
            lappend row $pin $regs [expr {$regs - $pin}]
        }
        set count 0
        set inputs [get_pins "$name/A_DIN* $name/A_ADDR* $name/A_BM* $name/A_WEN $name/A_REN $name/A_MEN"]
        foreach cell [get_fanin -to $inputs -only_cells -levels 8] {
            set cell_name [get_full_name $cell]
            if {$cell_name ne "" && ![dict exists $before [[sta::sta_to_db_inst $cell] getName]]} {
                incr count
            }
        }
        lappend row $count
        puts $file [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %6d" {*}$row]
        if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
            dict incr channels [expr {$lane / 2}] $count
        }
    }
    puts $file ""
    dict for {channel count} $channels {
        puts $file "bank channel $channel (lanes [expr {2 * $channel}] and [expr {2 * $channel + 1}]): $count hold cells"
    }
    close $file
}

# Worst accumulate path of each lane, at the slow corner
proc report_accumulate {report} {
    set accumulators {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::env(ACCUMULATOR_PATTERN) [$inst getName] -> lane]} {
            dict lappend accumulators $lane "[$inst getName]/D"
        }
    }
    file delete $report
    foreach lane [lsort -integer [dict keys $accumulators]] {
        set pins [get_pins [dict get $accumulators $lane]]
        report_checks -path_delay max -scenes slow -to $pins -digits 3 -fields {slew cap fanout} >> $report
    }
}
