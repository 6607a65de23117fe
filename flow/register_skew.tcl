# Clock arrival spread over the flops of each clock, and the SRAM clock lead

# Flop clock pins of a clock by the tree's structure, each with the clock
# gate above it or "none". The walk follows buffers and inverters down from
# the clock port and passes through the gates' outputs.
proc clock_sinks {clock} {
    set ports [get_ports -quiet $clock]
    if {[llength $ports] != 1} {
        error "register_skew: no clock port $clock"
    }
    set block [ord::get_db_block]
    set sinks [dict create]
    set nets [list [list [[$block findBTerm $clock] getNet] none]]
    while {[llength $nets]} {
        set nets [lassign $nets next]
        lassign $next net gate
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            if {[$master isBlock]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} $cell -> kind]} {
                if {$kind in {lgcp slgcp}} {
                    if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
                        continue
                    }
                    set below [$inst getName]
                } else {
                    set below $gate
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] $below]
                    }
                }
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [get_property $pin is_register_clock]
                && [regexp {^sg13g2_s?dfr} $cell]} {
                dict set sinks [get_full_name $pin] [list $pin $gate]
            }
        }
    }
    if {[dict size $sinks] == 0} {
        error "register_skew: no flop is clocked by $clock"
    }
    return $sinks
}

proc spread_line {label arrivals} {
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set sum 0.0
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    format "  %-14s %6d %8.3f %8.3f %8.3f %8.3f  %s .. %s" $label [llength $sorted] \
        $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}] $low_pin $high_pin
}

# Spread of the mean clock arrival (midway between early and late, as
# sign-off counts it) over the flops of each clock, at each corner, in all
# and apart for flops under a clock gate. Then each SRAM's clock pins and
# the lead of A_CLK over the registers of its channel.
proc report_register_skew {clocks corners report} {
    set trees [dict create]
    foreach clock $clocks {
        dict set trees $clock [clock_sinks $clock]
    }
    set file [open $report w]
    dict for {clock sinks} $trees {
        foreach corner $corners {
            puts $file "$clock at $corner: [dict size $sinks] flops"
            puts $file [format "  %-14s %6s %8s %8s %8s %8s  %s" set flops min mean max spread "earliest .. latest"]
            set all {}
            set free {}
            set gated {}
            dict for {name item} $sinks {
                lassign $item pin gate
                set arrival [list [clock_latency $pin $corner] $name]
                lappend all $arrival
                if {$gate eq "none"} {
                    lappend free $arrival
                } else {
                    lappend gated $arrival
                }
            }
            puts $file [spread_line "all" $all]
            puts $file [spread_line "ungated" $free]
            if {[llength $gated]} {
                puts $file [spread_line "gated" $gated]
            }
            puts $file ""
        }
    }

    puts $file [format "%-28s %-7s %8s %8s %8s %8s" macro corner A_CLK A_BIST channel lead]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set channel [channel_clock_pins $inst]
        foreach corner $corners {
            set pin [clock_latency [get_pins $name/A_CLK] $corner]
            set bist [clock_latency [get_pins $name/A_BIST_CLK] $corner]
            set registers [mean_latency $channel $corner]
            puts $file [format "%-28s %-7s %8.3f %8.3f %8.3f %8.3f" $name $corner $pin $bist \
                $registers [expr {$registers - $pin}]]
        }
    }
    close $file
}
