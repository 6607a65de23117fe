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
# under 1 ns left after the macro's clock-to-output. Each register therefore
# goes in a strip of rows just outside the halo on the pin edge, below a
# macro in R0 and above one in MX, together with the gates between it and
# its pin. The strip is cut into slots of a few neighbouring pins, and each
# bit is held in the slot of its own pin, because a single fence the width
# of the macro let the registers drift along it toward their far loads.
set strip $::env(READ_STRIP)
set slot_bits $::env(READ_SLOT_BITS)

proc in_wrapper {inst wrapper} {
    string equal -length [string length $wrapper] $wrapper [$inst getName]
}

# Gates of the wrapper from a pin's net forward to the registers it reaches
proc read_cone {net wrapper} {
    set cells {}
    set front [list $net]
    for {set level 0} {$level < 8 && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set gate [$iterm getInst]
                if {![$iterm isInputSignal] || [[$gate getMaster] isBlock] || ![in_wrapper $gate $wrapper]} {
                    continue
                }
                if {$gate in $cells} {
                    continue
                }
                lappend cells $gate
                if {[[$gate getMaster] isSequential]} {
                    continue
                }
                foreach output [$gate getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}

# Gates up to three levels back from a register's D that load nothing else
proc load_choice {register wrapper} {
    set cells {}
    set front [list [[$register findITerm D] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} {
                continue
            }
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
                continue
            }
            if {![in_wrapper $driver $wrapper] || [$driver isFixed]} {
                continue
            }
            lappend cells $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set front $next
    }
    return $cells
}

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
    set y1 [expr {$y0 + $strip_dbu}]

    # Each loaded read-data pin with its register and gates, west to east
    set bits {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set cells [read_cone $net $wrapper]
        set registers {}
        foreach cell $cells {
            if {[[$cell getMaster] isSequential]} {
                lappend registers $cell
            }
        }
        if {[llength $registers] != 1} {
            error "macros: [[$iterm getMTerm] getName] of $name reaches [llength $registers] registers, not one"
        }
        foreach gate [load_choice [lindex $registers 0] $wrapper] {
            if {$gate ni $cells} {
                lappend cells $gate
            }
        }
        set pin_box [$iterm getBBox]
        lappend bits [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $cells]
    }
    if {[llength $bits] == 0} {
        error "macros: no read-data register found for $name"
    }
    set bits [lsort -integer -index 0 $bits]

    # Slots of the strip, split halfway between the pins of neighbouring slots
    set site_dbu [expr {int(round($site_width * $dbu))}]
    set x0 [$box xMin]
    set slot 0
    for {set first 0} {$first < [llength $bits]} {incr first $slot_bits} {
        set last [expr {min($first + $slot_bits, [llength $bits]) - 1}]
        if {$last == [llength $bits] - 1} {
            set x1 [$box xMax]
        } else {
            set split [expr {([lindex $bits $last 0] + [lindex $bits [expr {$last + 1}] 0]) / 2}]
            set x1 [expr {$split / $site_dbu * $site_dbu}]
        }
        set region [odb::dbRegion_create $block "${wrapper}.read_data_$slot"]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        $region setRegionType INCLUSIVE
        foreach bit [lrange $bits $first $last] {
            foreach cell [lindex $bit 1] {
                if {[$cell getRegion] eq "NULL"} {
                    $region addInst $cell
                }
            }
        }
        set x0 $x1
        incr slot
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
