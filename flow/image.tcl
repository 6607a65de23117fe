# Picture of a layout, read from its DEF; IMAGE_WIRES = 1 shows the signal
# wires, IMAGE_PLAN = 1 the floorplan over the placement

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

proc env_flag {name} {
    return [expr {[info exists ::env($name)] && $::env($name)}]
}

if {![env_flag IMAGE_PLAN]} {
    set wires [env_flag IMAGE_WIRES]
    save_image -width $::env(IMAGE_WIDTH) \
        -display_option [list Nets/Signal $wires] \
        -display_option [list Nets/Clock $wires] \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $::env(IMAGE_FILE)
    exit
}

# Floorplan view: outline and notch, macros, cells, pins and TopMetal1 straps.
# The viewer marks pins only while it shows the signal nets, so the signal and
# clock wires are removed from the database in memory, which is never written.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "image: $removed signal wires left out"

# A pin is 0.2 um wide, under a pixel at this scale, and the viewer's markers
# are faint on the notch's edges, so each pin is drawn as a bar 30 um deep
# and 4 um wide from its edge
set die [$block getDieArea]
set depth [ord::microns_to_dbu 30]
set half [ord::microns_to_dbu 2]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {$y1 - $y0 > $x1 - $x0} {
                if {$y0 == [$die yMin]} {
                    set y1 [expr {$y0 + $depth}]
                } else {
                    set y0 [expr {$y1 - $depth}]
                }
                set x0 [expr {$x - $half}]
                set x1 [expr {$x + $half}]
            } else {
                if {$x0 == [$die xMin]} {
                    set x1 [expr {$x0 + $depth}]
                } else {
                    set x0 [expr {$x1 - $depth}]
                }
                set y0 [expr {$y - $half}]
                set y1 [expr {$y + $half}]
            }
            odb::dbBox_create $bpin [$box getTechLayer] $x0 $y0 $x1 $y1
        }
    }
}

save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal3 true} \
    -display_option {Layers/Metal4 true} \
    -display_option {Layers/TopMetal1 true} \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true} \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_FILE)
