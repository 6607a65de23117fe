# Trial route from the notch into the abstract's meas_ and aid_ pins

set views $::env(VIEWS_DIR)
set stub_lef $views/bank_stub.lef
set failures {}

read_lef $::env(TECH_LEF)
read_lef $views/pfb.lef
set db [ord::get_db]
set tech [$db getTech]
set unit [$tech getDbUnitsPerMicron]
set pfb [$db findMaster pfb]

# Notch from the OVERLAP outline: the bounding box less the L
set right [$pfb getWidth]
set top [$pfb getHeight]
set notch_x $right
set notch_y $top
foreach box [$pfb getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        if {[$box xMax] < $right} {
            set notch_x [$box xMax]
        }
        if {[$box yMax] < $top} {
            set notch_y [$box yMax]
        }
    }
}
if {$notch_x == $right || $notch_y == $top} {
    error "abutment: pfb.lef has no notch in its OVERLAP outline"
}

# Stub of the correlator bank, a pin facing each notch pin 20 um inside its
# west or bottom edge, and its inside obstructed from 30 um on
proc microns {value} {
    format %.3f [expr {$value / double($::unit)}]
}
set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "MACRO bank_stub" \
    "  CLASS BLOCK ;" "  SIZE [microns [expr {$right - $notch_x}]] BY [microns [expr {$top - $notch_y}]] ;"]
set pairs {}
set inset [expr {20 * $unit}]
foreach mterm [$pfb getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(meas|aid)_} $name]} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] == $notch_y} {
        set rect [list [expr {[$box xMin] - $notch_x}] $inset [expr {[$box xMax] - $notch_x}] [expr {$inset + $unit}]]
    } elseif {[$box xMax] == $notch_x} {
        set rect [list $inset [expr {[$box yMin] - $notch_y}] [expr {$inset + $unit}] [expr {[$box yMax] - $notch_y}]]
    } else {
        lappend failures "pin $name does not end on a notch edge"
        continue
    }
    set pin p[expr {[llength $pairs] / 2}]
    lappend pairs $pin $name
    lappend lines "  PIN $pin" "    DIRECTION OUTPUT ;" "    USE SIGNAL ;" "    PORT" "      LAYER $layer ;" \
        "        RECT [join [lmap value $rect {microns $value}]] ;" "    END" "  END $pin"
}
lappend lines "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend lines "    LAYER $layer ;" \
        "      RECT 30.000 30.000 [microns [expr {$right - $notch_x}]] [microns [expr {$top - $notch_y}]] ;"
}
lappend lines "  END" "END bank_stub" "END LIBRARY"
set file [open $stub_lef w]
puts $file [join $lines "\n"]
close $file
read_lef $stub_lef

# Both blocks, abutted at the notch
set chip [odb::dbChip_create $db $tech abutment]
set block [odb::dbBlock_create $chip abutment]
$block setDefUnits $unit
set die [odb::Rect]
$die init 0 0 $right $top
$block setDieArea $die
set block_instance [odb::dbInst_create $block $pfb u_pfb]
$block_instance setOrigin 0 0
$block_instance setPlacementStatus FIRM
set stub [odb::dbInst_create $block [$db findMaster bank_stub] u_bank]
$stub setOrigin $notch_x $notch_y
$stub setPlacementStatus FIRM
foreach {pin name} $pairs {
    set net [odb::dbNet_create $block $name]
    [$stub findITerm $pin] connect $net
    [$block_instance findITerm $name] connect $net
}

# Route on the block's tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
set_routing_layers -signal Metal2-Metal5
# The stub's gcells along the notch edges are partly blocked, which global
# routing reports as congestion; the detailed route decides.
global_route -allow_congestion
detailed_route -output_drc $views/abutment_drc.rpt

# Every net routed, clean, and inside the notch
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        lappend failures "[$net getName] is not routed"
    } else {
        incr routed
    }
}
set def $views/abutment.def
write_def $def
set file [open $def]
set text [read $file]
close $file
file delete $def
set outside 0
regexp {\nNETS .*?\nEND NETS} $text nets
foreach line [split $nets "\n"] {
    set x ""
    set y ""
    foreach {-> new_x new_y} [regexp -all -inline {\(\s*(\d+|\*)\s+(\d+|\*)} $line] {
        if {$new_x ne "*"} {
            set x $new_x
        }
        if {$new_y ne "*"} {
            set y $new_y
        }
        if {$x < $notch_x || $y < $notch_y} {
            incr outside
        }
    }
}
set file [open $views/abutment_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers} {
    lappend failures "$markers router markers (abutment_drc.rpt)"
}
if {$outside} {
    lappend failures "$outside wire points outside the notch"
}
puts "views: abutment trial: $routed of [expr {[llength $pairs] / 2}] notch pins routed from the notch, $markers markers,\
    $outside wire points outside it"
foreach failure $failures {
    puts "views: abutment: $failure"
}
if {[llength $failures]} {
    error "views: abutment trial fails [llength $failures] checks"
}
