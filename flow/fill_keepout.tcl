# Routed wires that the metal fill keeps away from, for one mode at the slow corner

set mode $::env(SIGNOFF_MODE)
set out $::env(FINAL_DIR)
set threshold $::env(FILL_KEEPOUT_SLACK)

# Kit views of the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
define_corners slow
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -corner slow $lib
}

# Final timing as the final step reads it
read_db $out/pfb.odb
source flow/constraints.tcl
set ::final_timing 1
read_spef -corner slow $out/pfb_slow.spef
source flow/post_tree.tcl
read_spef -corner slow $out/pfb_slow.spef
report_worst_slack -max -digits 3

# Clock nets
# Every net of the clock network, the macro clock lead branch and the gated
# clocks included, because fill beside them slows the capture and launch
# clocks alike and moves hold.
set block [ord::get_db_block]
set reasons [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set reasons [get_full_name $net] clock
}

# Nets of setup-critical paths
# A net is on a path under the threshold exactly when its driver's slack is,
# since every path through the net passes through its driver.
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reasons [$net getName]]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            break
        }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [get_ports -quiet [$bterm getName]]
                break
            }
        }
    }
    if {$driver eq ""} {
        continue
    }
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack < $threshold} {
        dict set reasons [$net getName] [format "slack %.3f" $slack]
    }
}

# Routed segments of each net, in database units
set file [open $out/fill_keepout_$mode.txt w]
puts $file "# Nets kept free of metal fill, mode $mode, slow corner, setup slack under $threshold ns"
puts $file "units [$block getDefUnits]"
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set counts [dict create clock 0 slack 0]
set lengths [dict create clock 0 slack 0]
foreach name [lsort [dict keys $reasons]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set reason [dict get $reasons $name]
    set kind [lindex $reason 0]
    dict incr counts $kind
    dict incr lengths $kind [$wire getLength]
    puts $file "net $name $reason"
    $walk begin $wire
    while {[$walk next $shape]} {
        if {![$shape isVia]} {
            puts $file "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
}
close $file
set um [$block getDefUnits]
foreach kind {clock slack} {
    puts [format "fill_keepout: %-5s nets %6d, wire %8.0f um" $kind [dict get $counts $kind] \
        [expr {[dict get $lengths $kind] / double($um)}]]
}
