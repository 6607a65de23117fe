# Abstract of the block against its layout and netlist

set views $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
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
# The die polygon comes from the final DEF, and the parts of its bounding
# box outside it (the notch) must be obstructed on every routing layer.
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
        if {!$inside} {
            lappend notch [list $left $bottom $right $top]
        }
    }
}

set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
# VDD and VSS are pins on TopMetal1 alone. Every routing layer above it is
# left to the top level outside the notch.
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

set above 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    foreach region $notch {
        set open [uncovered $region $boxes]
        if {$open > 0} {
            lappend failures "notch open on $name, [format %.1f [expr {$open / $unit / $unit}]] um2"
        }
    }
    if {$above} {
        foreach box $boxes {
            if {[uncovered $box $notch] > 0} {
                lappend failures "$name obstructed outside the notch at [lmap value $box {expr {$value / $unit}}]"
            }
        }
    }
    if {$name eq "TopMetal1"} {
        set above 1
    }
}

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
    [llength [$master getObstructions]] obstructions, notch [lmap box $notch {lmap value $box {expr {$value / $unit}}}]"
foreach failure $failures {
    puts "views: pfb.lef: $failure"
}
if {[llength $failures]} {
    error "views: pfb.lef fails [llength $failures] checks"
}
