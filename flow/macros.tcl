# Macro placement
# Needs the core edges (core_left .. core_top), the notch corner (corner_x,
# corner_y) and the procs up and down of floorplan.tcl.

set halo $::env(MACRO_HALO)
set channel $::env(BANK_CHANNEL)

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Macros by query
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_cov\.u_macro$} $name -> lane]} {
        dict set banks $lane $inst
    } elseif {[regexp {^u_(meas_buf|state|noise)\.u_macro$} $name -> role]} {
        dict set buffers $role $inst
    } else {
        error "macros: no place is planned for $name ([$master getName])"
    }
}
foreach role {meas_buf state noise} {
    if {![dict exists $buffers $role]} {
        error "macros: u_$role.u_macro is missing"
    }
}
if {[dict size $banks] == 0} {
    error "macros: no covariance bank found"
}
proc size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Covariance banks
# Two pairs stand in the leg under the notch, east-aligned against the core.
# The lower bank of a pair is mirrored, so both pin edges face the channel
# between them, where the lanes' bank registers go. Lanes 0 and 1 share the
# lower channel and lanes 2 and 3 the upper one. A bank that is wider than
# the leg keeps its orientation and reaches west under the notch's corner.
set gap [up [expr {2 * $halo + $channel}] $row_height]
set bottom [up $core_bottom $row_height]
foreach lane [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $lane]
    lassign [size $inst] width height
    set pair [expr {$lane / 2}]
    set upper [expr {$lane % 2}]
    set pair_bottom [expr {$bottom + $pair * (2 * $height + $gap + [up [expr {2 * $halo}] $row_height])}]
    set y [expr {$pair_bottom + $upper * ($height + $gap)}]
    set x [down [expr {$core_right - $width}] $site_width]
    if {$y + $height + $halo > $corner_y} {
        error "macros: bank of lane $lane does not fit under the notch"
    }
    place $inst $x $y [expr {$upper ? "R0" : "MX"}]
}

# State bank, bottom edge at the west end, pins facing north
set inst [dict get $buffers state]
place $inst [up $core_left $site_width] $bottom MX

# Noise bank, top edge at the west end, pins facing south
set inst [dict get $buffers noise]
lassign [size $inst] width height
place $inst [up $core_left $site_width] [down [expr {$core_top - $height}] $row_height] R0

# Measurement buffer, above the notch's inner corner, pins facing south
# toward the intake and the sequencer
set inst [dict get $buffers meas_buf]
lassign [size $inst] width height
place $inst [down [expr {$corner_x - $width}] $site_width] [up $corner_y $row_height] R0

# Legality
# Every macro must lie inside the core polygon, on the manufacturing grid,
# and clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
    }
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set in_core [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top}]
    set in_notch [expr {$x1 > $corner_x && $y1 > $corner_y}]
    if {!$in_core || $in_notch} {
        error "macros: $name lies outside the core"
    }
    foreach other $placed {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            error "macros: $name overlaps $other_name"
        }
    }
    lappend placed [list $name $x0 $y0 $x1 $y1]
}
puts "macros: [llength $placed] placed and legal"

# Read-data registers
# Nothing but the read-data register loads A_DOUT, and the read path has
# under 1 ns left after the macro's clock-to-output. Each wrapper's register
# is therefore held in a strip of rows just outside the halo on the pin
# edge: below a macro in R0, above one in MX.
set strip $::env(READ_STRIP)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    regsub {\.u_macro$} $name {} wrapper
    set box [$inst getBBox]
    set margin_dbu [expr {int(round($halo * $dbu))}]
    set strip_dbu [expr {int(round($strip * $dbu))}]
    if {[$inst getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] + $margin_dbu}]
    } else {
        set y0 [expr {[$box yMin] - $margin_dbu - $strip_dbu}]
    }
    set region [odb::dbRegion_create $block "${wrapper}.read_data"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] [expr {$y0 + $strip_dbu}]
    $region setRegionType INCLUSIVE
    set prefix "${wrapper}.dout"
    set count 0
    foreach cell [$block getInsts] {
        if {![string equal -length [string length $prefix] $prefix [$cell getName]]} {
            continue
        }
        $region addInst $cell
        incr count

        # The gates of the register's load choice, up to three levels back,
        # go with it when they belong to the wrapper.
        set front [list [[$cell findITerm D] getNet]]
        for {set level 0} {$level < 3} {incr level} {
            set next {}
            foreach net $front {
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set gate [$iterm getInst]
                    if {![$iterm isOutputSignal] || [[$gate getMaster] isBlock] || [$gate isFixed]} {
                        continue
                    }
                    if {[[$gate getMaster] isSequential] || [$gate getRegion] ne "NULL"} {
                        continue
                    }
                    if {![string equal -length [string length $wrapper] $wrapper [$gate getName]]} {
                        continue
                    }
                    $region addInst $gate
                    foreach input [$gate getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }
    if {$count == 0} {
        error "macros: no read-data register found for $name"
    }
}

# Halos and the notch
# Rows are cut around each macro, so no cell enters a halo. The notch gets
# a hard placement blockage and routing obstructions on every layer,
# because not every step reads the die as a polygon.
cut_rows -halo_width_x $halo -halo_width_y $halo
set die_box [$block getDieArea]
set notch_box [list [expr {int($notch_x * $dbu)}] [expr {int($notch_y * $dbu)}] [$die_box xMax] [$die_box yMax]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}
