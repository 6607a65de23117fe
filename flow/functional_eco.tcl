# Functional ECO on the released layout: the patch's gates in free sites,
# timing repair of the new logic alone, incremental routing, fill

source flow/corners.tcl
read_db $::env(FINAL_DIR)/pfb.odb
source flow/constraints.tcl
source flow/timing_report.tcl

set out $::env(FUNCTIONAL_ECO_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# The session times as the final report and sign-off do, without the flow's
# extra hold margin at the macros, because the release is judged so.
set ::final_timing 1

# Release state
# Every cell's place, orientation and status, and every net by name, so
# that what the ECO adds and what it moves can be counted at the end.
set fillers {}
foreach name $::env(FILL_CELLS) {
    dict set fillers $name 1
}
set release [dict create]
foreach inst [$block getInsts] {
    dict set release [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set release_nets [dict create]
foreach net [$block getNets] {
    dict set release_nets [$net getName] 1
}
puts "functional_eco: release has [dict size $release] cells and [dict size $release_nets] nets"

global_route -start_incremental

# Patch
# Lines of the patch file: "gate NAME MASTER OUTPUT PIN=SOURCE ..." for a new
# gate, "connect CELL PIN SOURCE" for a changed pin of the release. A source
# is gate:NAME, net:NAME|NAME... (equal nets of the release, the nearest is
# taken) or const:0 and const:1.
set gates {}
set connects {}
set file [open $::env(ECO_PATCH_FILE)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set words [regexp -inline -all {\S+} $line]
    switch [lindex $words 0] {
        gate {
            lassign $words -> name master output
            set pins {}
            foreach pair [lrange $words 4 end] {
                regexp {^([^=]+)=(.*)$} $pair -> pin source
                lappend pins $pin $source
            }
            lappend gates [list $name $master $output $pins]
        }
        connect {
            lappend connects [lrange $words 1 3]
        }
        default {
            error "functional_eco: patch line not understood: $line"
        }
    }
}
close $file

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional_eco: no cell $name in the layout"
    }
    return $inst
}

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place of a net's driver: an output pin, or the input port
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_center $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

# New gates and their output nets, unplaced
set touched [dict create]
set new_nets [dict create]
foreach gate $gates {
    lassign $gate name master_name output
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_$output]
    [$inst findITerm $output] connect $net
    dict set new_nets $name $net
    dict set touched [$net getName] 1
}

# Where each new gate goes: the mean of its loads in the release, and of the
# places of new gates that it feeds, from the outputs back
set target [dict create]
set loads [dict create]
foreach edit $connects {
    lassign $edit cell pin source
    if {[regexp {^gate:(.*)$} $source -> name]} {
        dict lappend loads $name [pin_center [[find_inst $cell] findITerm $pin]]
    }
}
foreach gate [lreverse $gates] {
    lassign $gate name master output pins
    set points [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]
    if {[llength $points] == 0} {
        error "functional_eco: new gate $name has no load"
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set target $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    foreach {pin source} $pins {
        if {[regexp {^gate:(.*)$} $source -> input]} {
            dict lappend loads $input [dict get $target $name]
        }
    }
}

# Sources: of equal release nets, the one whose driver lies nearest
proc resolve_source {source point} {
    global new_nets touched block
    if {[regexp {^gate:(.*)$} $source -> name]} {
        return [dict get $new_nets $name]
    }
    if {[regexp {^net:(.*)$} $source -> names]} {
        set best NULL
        set best_distance ""
        foreach name [split $names |] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            set point_of_driver [driver_point $net]
            if {$point_of_driver eq ""} {
                continue
            }
            lassign $point_of_driver x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "functional_eco: none of the nets $names is in the layout"
        }
        dict set touched [$best getName] 1
        return $best
    }
    if {[regexp {^const:([01])$} $source -> value]} {
        return [tie_net $value $point]
    }
    error "functional_eco: source not understood: $source"
}

# Tie cells, one for each constant input, beside its load
set ties 0
proc tie_net {value point} {
    global db block touched ties
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set name "eco_tie_[incr ties]"
    set output [expr {$value ? "L_HI" : "L_LO"}]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_$output]
    [$inst findITerm $output] connect $net
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set touched [$net getName] 1
    return $net
}

foreach gate $gates {
    lassign $gate name master output pins
    set inst [find_inst $name]
    foreach {pin source} $pins {
        [$inst findITerm $pin] connect [resolve_source $source [dict get $target $name]]
    }
}

# Changed pins of the release
# A net that loses its last load takes its driver with it, and so on back
# through the logic that only served it. State cells, macros and ports stay.
set swept 0
proc sweep {net} {
    global swept touched
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            return
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $input
        }
    }
    dict unset touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
    foreach input $inputs {
        dict set touched [$input getName] 1
        sweep $input
    }
}

foreach edit $connects {
    lassign $edit cell pin source
    set iterm [[find_inst $cell] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve_source $source [pin_center $iterm]]
    dict set touched [[$iterm getNet] getName] 1
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        sweep $old
    }
}
puts "functional_eco: [llength $gates] gates and $ties tie cells added, [llength $connects] pins rewired, $swept dead cells removed"

# First places: beside the cells that each new gate feeds
foreach gate $gates {
    lassign $gate name
    set inst [find_inst $name]
    $inst setLocation {*}[dict get $target $name]
    $inst setPlacementStatus PLACED
}

# Free sites
# Every cell of the release stays where it is. A new cell takes the nearest
# run of fill cells that is wide enough, in rows up to 50 um away, and only
# the fill cells under it are removed. The gaps are filled again at the end.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
}
set search [expr {50 * [$block getDbUnitsPerMicron]}]
set removed_fill {}
set legal [dict create]

proc legalize_new_cells {} {
    global block release fillers rows search removed_fill legal
    set runs [dict create]
    set fill_at [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $fillers [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    dict for {y cells} $fill_at {
        set merged {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1
            if {[llength $merged] > 0 && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        dict set runs $y $merged
        dict set fill_at $y [lsort -integer -index 0 $cells]
    }
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $release $name] || [dict exists $legal $name] || [dict exists $fillers [[$inst getMaster] getName]]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] x y
        set best ""
        dict for {row_y spans} $runs {
            if {abs($row_y - $y) > $search} {
                continue
            }
            lassign [dict get $rows $row_y] row_x site
            foreach span $spans {
                lassign $span x0 x1
                if {$x1 - $x0 < $width} {
                    continue
                }
                set want [expr {max($x0, min($x, $x1 - $width))}]
                set spot [expr {$row_x + (($want - $row_x) / $site) * $site}]
                if {$spot < $x0} {
                    incr spot $site
                }
                if {$spot + $width > $x1} {
                    continue
                }
                set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $spot $row_y]
                }
            }
        }
        if {$best eq ""} {
            error "functional_eco: no run of fill cells near [$inst getName]"
        }
        lassign $best - spot row_y
        set end [expr {$spot + $width}]
        $inst setOrient [lindex [dict get $rows $row_y] 2]
        $inst setLocation $spot $row_y
        $inst setPlacementStatus PLACED
        dict set legal $name 1
        incr count

        # Fill cells under the new cell go, and its run is split around it
        set kept {}
        foreach cell [dict get $fill_at $row_y] {
            lassign $cell x0 x1 fill
            if {$x0 < $end && $x1 > $spot} {
                lappend removed_fill [$fill getName]
                odb::dbInst_destroy $fill
            } else {
                lappend kept $cell
            }
        }
        dict set fill_at $row_y $kept
        set spans {}
        foreach span [dict get $runs $row_y] {
            lassign $span x0 x1
            if {$x0 < $end && $x1 > $spot} {
                if {$x0 < $spot} {
                    lappend spans [list $x0 $spot]
                }
                if {$x1 > $end} {
                    lappend spans [list $end $x1]
                }
            } else {
                lappend spans $span
            }
        }
        dict set runs $row_y $spans
    }

    # Legality, with the release held in place
    foreach inst [$block getInsts] {
        if {[dict exists $release [$inst getName]] || [dict exists $fillers [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $release $name]} {
            $inst setPlacementStatus [lindex [dict get $release $name] 3]
        } elseif {[dict exists $fillers [[$inst getMaster] getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    puts "functional_eco: $count new cells placed, [llength $removed_fill] fill cells removed so far"
}

# Incremental routing of every net whose pins changed
set rerouted [dict create]
proc route_touched {} {
    global block release release_nets touched rerouted out
    foreach inst [$block getInsts] {
        if {![dict exists $release [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $release_nets $name]} {
            dict set rerouted $name 1
        }
    }
    set touched [dict create]
    global_route -end_incremental -guide_file $out/pfb.guide
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

legalize_new_cells
route_touched

# Timing of the patched layout, extracted as in sign-off
write_corner_parasitics $out
read_corner_parasitics $out
source flow/post_tree.tcl
read_corner_parasitics $out
report_stage_timing $out patched_

# Timing repair of the new logic
# Release cells and the nets that the patch did not touch are held, so
# repair can only size the new gates and buffer or pad the touched nets.
# It moves no cell and leaves the clock tree alone.
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]] && [dict exists $release_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
legalize_new_cells
route_touched
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "functional_eco: $antennas antenna violations"

# Fill of the gaps left around the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $out/drc_final.rpt

# What the ECO changed against the release
set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release $name]} {
        if {![dict exists $fillers [[$inst getMaster] getName]]} {
            incr added
        }
        continue
    }
    lassign [dict get $release $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts "functional_eco: release cell $name moved"
    }
}
set report [open $out/changes.rpt w]
puts $report "cells added $added"
puts $report "dead cells removed $swept"
puts $report "fill cells removed [llength $removed_fill]"
puts $report "release nets rerouted [dict size $rerouted]"
puts $report "release cells moved $moved"
close $report
puts [exec cat $out/changes.rpt]
if {$moved > 0} {
    error "functional_eco: $moved release cells moved"
}

write_db $out/pfb.odb
write_def $out/pfb.def
write_verilog $out/pfb.v
write_verilog -include_pwr_gnd $out/pfb_power.v

# Timing after the ECO, as the final stage reports it
write_corner_parasitics $out
read_corner_parasitics $out
source flow/post_tree.tcl
read_corner_parasitics $out
report_stage_timing $out
report_accumulate $out/accumulate.rpt
report_register_skew {clk cfg_clk} {slow fast} $out/register_skew.rpt
