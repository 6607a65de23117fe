# Scan chains stitched by location after global placement
# Seven chains on clk and one on cfg_clk, scan_in[i] to scan_out[i]. Flops
# are taken along a Hilbert curve over the die, so each chain is a compact
# region and its links are short. Where the cfg_clk domain holds too few
# flops for an equal share, its chain starts with clk flops and crosses to
# cfg_clk once, through a lockup latch.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $::env(SCAN_CELLS)]
set clk_chains $::env(SCAN_CHAINS_CLK)
set cfg_chains $::env(SCAN_CHAINS_CFG_CLK)
set chains [expr {$clk_chains + $cfg_chains}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Position along a Hilbert curve of order 16 over the die
proc hilbert {x y} {
    set side 65536
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Scan flops by domain, in curve order
set die [$block getDieArea]
set scale [expr {65535.0 / max([$die dx], [$die dy])}]
set by_domain [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $by_domain $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not from clk or cfg_clk"
    }
    lassign [$inst getLocation] x y
    set key [hilbert [expr {int($x * $scale)}] [expr {int($y * $scale)}]]
    dict lappend by_domain $root [list $key $inst]
}
set clk_flops [lmap entry [lsort -integer -index 0 [dict get $by_domain clk]] { lindex $entry 1 }]
set cfg_flops [lmap entry [lsort -integer -index 0 [dict get $by_domain cfg_clk]] { lindex $entry 1 }]
set total [expr {[llength $clk_flops] + [llength $cfg_flops]}]
set share [expr {int(ceil($total / double($chains)))}]

# Flops of each chain
# The cfg_clk chain takes its clk flops from the start of the curve, at the
# die's lower left corner, nearest the register file on the left edge.
set borrowed [expr {max(0, $share - [llength $cfg_flops])}]
set lists [list [concat [lrange $clk_flops 0 [expr {$borrowed - 1}]] $cfg_flops]]
set clk_flops [lrange $clk_flops $borrowed end]
set per_chain [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    lappend lists [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
set lists [concat [lrange $lists 1 end] [lrange $lists 0 0]]

# A clk chain ends at whichever of its two ends lies nearer the left edge,
# where scan_out is, since that last link is timed against the port.
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set flops [lindex $lists $chain]
    if {[lindex [[lindex $flops 0] getLocation] 0] < [lindex [[lindex $flops end] getLocation] 0]} {
        lset lists $chain [lreverse $flops]
    }
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitching
# Each scan data pin leaves its own output and joins the chain. The scan
# outputs leave their tie cells, which go once nothing else loads them.
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tied {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops [lindex $lists $chain]
    set domain ""
    foreach inst $flops {
        set root [clock_root [$inst findITerm CLK]]
        if {$domain ne "" && $root ne $domain} {
            # Lockup latch, open while the launching clock is low, so the
            # crossing holds for half a cycle of that clock.
            set last_clock [[$last_flop findITerm CLK] getNet]
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $last_clock
            set previous [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$last_flop getLocation]
                $cell setPlacementStatus PLACED
            }
        }
        set domain $root
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net [$inst findITerm Q] "[$inst getName]_q"]
        set last_flop $inst
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        lappend tied [$old getName]
    }
    puts "scan_stitch: chain $chain has [llength $flops] flops, domain $domain"
}
# Buffers and tie cells that drove only the scan outputs
while {[llength $tied] > 0} {
    set net [$block findNet [lindex $tied 0]]
    set tied [lrange $tied 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf_|inv_|tielo|tiehi)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend tied [$input getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
