# Abstract of the block against its layout and netlist

set views $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
# No timing is read here, so every master would be reported without a
# Liberty cell.
suppress_message ORD 2011
read_verilog $views/pfb_power.v
link_design pfb

# Read after linking, so that the netlist's module is not taken for the macro
read_lef $views/pfb.lef
set master [[ord::get_db] findMaster pfb]
if {$master eq "NULL"} {
    error "views: pfb.lef has no macro pfb"
}
set tech [ord::get_db_tech]
set unit [expr {double([$tech getDbUnitsPerMicron])}]
set failures {}

# Area of the rectangle {x0 y0 x1 y1} that none of the boxes covers
proc uncovered {region boxes} {
    lassign $region x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set clipped {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set cx0 [expr {max($bx0, $x0)}]
        set cy0 [expr {max($by0, $y0)}]
        set cx1 [expr {min($bx1, $x1)}]
        set cy1 [expr {min($by1, $y1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} {
            lappend clipped [list $cx0 $cy0 $cx1 $cy1]
            lappend xs $cx0 $cx1
            lappend ys $cy0 $cy1
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            set x [expr {($left + $right) / 2.0}]
            set y [expr {($bottom + $top) / 2.0}]
            set covered 0
            foreach box $clipped {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set area [expr {$area + ($right - $left) * ($top - $bottom)}]
            }
        }
    }
    return $area
}

# Outline
# The die polygon comes from the final DEF. Its bounding box less the L is
# the notch, which the correlator bank takes at the top level.
set file [open $::env(FINAL_DIR)/pfb.def]
while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_unit
    if {[regexp {^DIEAREA (.*);} $line -> points]} {
        break
    }
}
close $file
set polygon {}
foreach {x y} [regsub -all {[()]} $points ""] {
    lappend polygon [expr {$x * $unit / $def_unit}] [expr {$y * $unit / $def_unit}]
}
if {[llength $polygon] == 4} {
    lassign $polygon x0 y0 x1 y1
    set polygon [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
set xs [lsort -real -unique [lmap {x y} $polygon {set x}]]
set ys [lsort -real -unique [lmap {x y} $polygon {set y}]]
set width [expr {[lindex $xs end] - [lindex $xs 0]}]
set height [expr {[lindex $ys end] - [lindex $ys 0]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend failures "size [expr {[$master getWidth] / $unit}] x [expr {[$master getHeight] / $unit}] um,\
        die [expr {$width / $unit}] x [expr {$height / $unit}] um"
}

set notch {}
set inner {}
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set x [expr {($left + $right) / 2.0}]
        set y [expr {($bottom + $top) / 2.0}]
        set inside 0
        foreach {xa ya} $polygon {xb yb} [concat [lrange $polygon 2 end] [lrange $polygon 0 1]] {
            if {($ya > $y) != ($yb > $y) && $x < $xa + ($y - $ya) * ($xb - $xa) / ($yb - $ya)} {
                set inside [expr {!$inside}]
            }
        }
        lappend [expr {$inside ? "inner" : "notch"}] [list $left $bottom $right $top]
    }
}
if {[llength $notch] != 1} {
    lappend failures "die polygon leaves [llength $notch] notch regions, not one"
}
lassign [lindex $notch 0] notch_x notch_y notch_right notch_top

# Area that two boxes share
proc shared {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc layer_boxes {name} {
    expr {[dict exists $::obstructions $name] ? [dict get $::obstructions $name] : {}}
}

# Placement outline
# OVERLAP must give exactly the L.
set overlap [layer_boxes OVERLAP]
if {![llength $overlap]} {
    lappend failures "no OVERLAP outline"
}
foreach region $inner {
    set open [uncovered $region $overlap]
    if {$open > 0} {
        lappend failures "OVERLAP leaves [format %.1f [expr {$open / $unit / $unit}]] um2 of the L out"
    }
}

# Free notch
# No obstruction or pin shape of any layer may reach into the notch.
set region [lindex $notch 0]
dict for {name boxes} $obstructions {
    set area 0.0
    foreach box $boxes {
        set area [expr {$area + [shared $box $region]}]
    }
    if {$area > 0} {
        lappend failures "notch obstructed on $name, [format %.1f [expr {$area / $unit / $unit}]] um2"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[shared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region] > 0} {
                lappend failures "pin [$mterm getName] reaches into the notch on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Supplies
# VDD and VSS are pins on TopMetal1 alone. TopMetal2 is the top level's and
# carries no obstruction.
set supply_layers {}
foreach name {VDD VSS} type {POWER GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        lappend failures "no $type pin $name"
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set supply_layers [[$box getTechLayer] getName] 1
            incr shapes
        }
    }
    puts "views: $name has $shapes shapes"
}
if {[dict keys $supply_layers] ne "TopMetal1"} {
    lappend failures "supply pins on [dict keys $supply_layers], not TopMetal1 alone"
}

# The block's own layers are covered, and the top level's layer is free
set l_area 0.0
foreach box $inner {
    set l_area [expr {$l_area + [shared $box $box]}]
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set area 0.0
    foreach box [layer_boxes $name] {
        set area [expr {$area + [shared $box $box]}]
    }
    set share [expr {100.0 * $area / $l_area}]
    if {$name eq "TopMetal2" ? $area > 0 : $area == 0} {
        lappend failures "$name obstructed over [format %.1f $share]% of the L"
    }
    puts [format "views: %s obstructed over %.1f%% of the L" $name $share]
}

# Pins reachable from outside
# Measurement pins end on the notch's bottom edge and aiding pins on its west
# edge, the others on an outer edge. No obstruction of a pin's layer may come
# nearer to it than the layer's spacing, so a wire from outside can land on
# its end.
set reached {meas 0 aid 0 other 0}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set group [expr {[regexp {^(meas|aid)_} $name -> prefix] ? $prefix : "other"}]
    set on_edge 0
    set blocked 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            switch $group {
                meas { set edge [expr {$y1 == $notch_y && $x0 >= $notch_x && $x1 <= $notch_right}] }
                aid { set edge [expr {$x1 == $notch_x && $y0 >= $notch_y && $y1 <= $notch_top}] }
                default { set edge [expr {$x0 == 0 || $y0 == 0 || $x1 == $width || $y1 == $height}] }
            }
            if {!$edge} {
                continue
            }
            set spacing [$layer getSpacing]
            set halo [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
            set clear 1
            foreach obstruction [layer_boxes [$layer getName]] {
                if {[shared $obstruction $halo] > 0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set on_edge 1
            } else {
                set blocked 1
                lappend failures "pin $name is obstructed on [$layer getName] at its edge"
            }
        }
    }
    if {$on_edge} {
        dict incr reached $group
    } elseif {!$blocked} {
        lappend failures "pin $name has no shape on its edge"
    }
}
puts "views: pins reachable at their edges: [dict get $reached meas] meas_, [dict get $reached aid] aid_,\
    [dict get $reached other] others"

# Pins against the ports of the netlist with supplies
set pins {}
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [$mterm getIoType]
    if {![llength [$mterm getMPins]]} {
        lappend failures "pin [$mterm getName] has no shape"
    }
}
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
        lappend failures "no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
        lappend failures "pin $name is [dict get $pins $name], port $direction"
    }
}
dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
        lappend failures "pin $name is no port"
    }
}

puts "views: pfb.lef [expr {[$master getWidth] / $unit}] x [expr {[$master getHeight] / $unit}] um, [dict size $pins] pins,\
    [llength [$master getObstructions]] obstructions, notch [lmap value [lindex $notch 0] {expr {$value / $unit}}]"
foreach failure $failures {
    puts "views: pfb.lef: $failure"
}
if {[llength $failures]} {
    error "views: pfb.lef fails [llength $failures] checks"
}
