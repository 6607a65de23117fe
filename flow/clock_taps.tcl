# SRAM clock taps
# Each macro's clock pins get a branch of two buffers, one standing at a
# point of the tree and one beside the macro. The tap is taken on the way
# from the root to the macro's nearest channel register, at the level whose
# latency leads the channel registers' mean by MACRO_CLOCK_LEAD at the slow
# corner. Tapped nets keep within the fanout limit.

source flow/clock_latency.tcl
set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set clock_gate_cell sg13g2_slgcp_1

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "clock_taps: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
    }
    list $x $y
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc place_at {inst xy} {
    lassign $xy x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

foreach inst $macros {
    set name [$inst getName]
    set pins [channel_clock_pins $inst]
    if {[llength $pins] == 0} {
        error "clock_taps: $name has no channel registers"
    }
    set target [expr {[mean_latency $pins slow] - $::env(MACRO_CLOCK_LEAD)}]

    # Nearest channel register
    lassign [pin_xy [$inst findITerm A_CLK]] macro_x macro_y
    set nearest ""
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [pin_xy $iterm] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $iterm
            set best $distance
        }
    }

    # Tree nets from that register to the root, with room for one more load
    # The walk passes clock gates. Only nets behind the topmost gate, the
    # stage gate that also drove the macro, and ahead of any gate further
    # down qualify: the macro must run whenever its stage runs, and stop
    # with it.
    set segments [list {}]
    set gates {}
    set net [$nearest getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            break
        }
        if {[[$cell getMaster] getName] eq $clock_gate_cell} {
            lappend gates [$cell getName]
            lappend segments {}
        }
        set net [$input getNet]
        set loads [expr {[llength [$net getITerms]] - ([driver_of $net] ne "" ? 1 : 0)}]
        if {$loads < $fanout_limit} {
            lset segments end [concat [lindex $segments end] [list [list $net [pin_xy $input]]]]
        }
    }
    set stage_gate [lindex $gates end]
    set macro_gate [dict get $macro_clock_gates $name]
    if {![string match "${macro_gate}*" $stage_gate]} {
        error "clock_taps: $name was clocked behind $macro_gate, its nearest channel register behind $stage_gate"
    }
    set candidates [lindex $segments [expr {[llength $gates] > 0 ? [llength $segments] - 2 : 0}]]

    # Branch: driver at the tap, local buffer at the macro
    set driver [odb::dbInst_create $block $tap_master "${name}_clock_tap"]
    set local [odb::dbInst_create $block $tap_master "${name}_clock_local"]
    set branch [odb::dbNet_create $block "${name}_clock_branch"]
    set leaf [odb::dbNet_create $block "${name}_clock_leaf"]
    $branch setSigType CLOCK
    $leaf setSigType CLOCK
    [$driver findITerm X] connect $branch
    [$local findITerm A] connect $branch
    [$local findITerm X] connect $leaf
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] connect $leaf
    }
    place_at $local [list $macro_x $macro_y]

    # Tap whose latency at the macro comes nearest the target
    set chosen ""
    foreach candidate $candidates {
        lassign $candidate net xy
        [$driver findITerm A] connect $net
        place_at $driver $xy
        estimate_parasitics -placement
        # The tree may use inverters: a net that carries the inverted clock
        # gives the macro no rising edge and is passed over.
        if {[catch {clock_latency [get_pins $name/A_CLK] slow} latency]} {
            [$driver findITerm A] disconnect
            continue
        }
        set error [expr {abs($latency - $target)}]
        if {$chosen eq "" || $error < $least} {
            set chosen $candidate
            set least $error
        }
        [$driver findITerm A] disconnect
    }
    if {$chosen eq ""} {
        error "clock_taps: no tree net on the way to $name has room for a tap"
    }
    lassign $chosen net xy
    [$driver findITerm A] connect $net
    place_at $driver $xy
    foreach cell [list $driver $local] {
        set_dont_touch [get_cells [$cell getName]]
    }
    puts [format "clock_taps: %s on %s, target %.3f ns, off by %.3f ns" $name [$net getName] $target $least]
}
estimate_parasitics -placement
