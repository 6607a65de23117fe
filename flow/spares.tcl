# Spare cells and the revision field's place, after global placement
#
# Clusters of spare cells (specification, Spare cells) go on a lattice that
# puts every point of the core within SPARE_PITCH of one, with a lattice of
# half that pitch where the control logic is dense, and more clusters where a
# placed cell is still further than SPARE_PITCH from one. Every spare input is held by a tie-low
# cell of its cluster, the flops' clock pins too, so no spare is a sink of a
# clock tree; outputs stay unconnected. Spares are fixed (FIRM in the
# database, FIXED in the DEF) and dont_touch, and so are their tie nets, so
# that repair, the tree builder, power recovery, fill and the ECO stage leave
# them as they are. The revision field's sixteen
# tie cells go into one row beside the register file, fixed and dont_touch.
# The list of what was placed is written to SPARE_LIST.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents in the order of their rows: kind and input pins
# (specification, Spare cells). A tie-low cell goes before each group of
# cells whose inputs it holds.
set ::spare_cells {
    sdfrbp_1 {D SCD SCE CLK RESET_B}
    mux2_1   {A0 A1 S}
    sdfrbp_1 {D SCD SCE CLK RESET_B}
    slgcp_1  {GATE SCE CLK}
    a21oi_1  {A1 A2 B1}
    o21ai_1  {A1 A2 B1}
    xor2_1   {A B}
    nand2_1  {A B}
    nand2_1  {A B}
    nor2_1   {A B}
    nor2_1   {A B}
    inv_1    {A}
    inv_1    {A}
    inv_4    {A}
    buf_1    {A}
    buf_4    {A}
    tiehi    {}
}
# Pins that one tie-low cell holds at most: the kit's fanout limit
set ::spare_tie_fanout 8

proc um {value} {
    expr {round($value * $::dbu)}
}

# Site, rows and the cells' masters
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set ::rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc master {kind} {
    set m [$::db findMaster sg13g2_$kind]
    if {$m eq "NULL"} {
        error "spares: no cell sg13g2_$kind"
    }
    return $m
}

# Groups: each tie-low cell followed by the cells whose inputs it holds
set groups {}
set group {}
set load 0
set seen [dict create]
foreach {kind pins} $::spare_cells {
    if {[llength $pins] > 0 && $load + [llength $pins] > $::spare_tie_fanout} {
        lappend groups $group
        set group {}
        set load 0
    }
    dict incr seen $kind
    lappend group [list $kind [expr {[dict get $seen $kind] - 1}] $pins]
    incr load [llength $pins]
}
lappend groups $group

# Row layout of a cluster: groups in order, a row at most SPARE_ROW_WIDTH
# wide, each group's tie cell first
set row_limit [um $::env(SPARE_ROW_WIDTH)]
set ::layout {}
set row 0
set x 0
set ::cluster_width 0
foreach group $groups {
    set cells [concat [list [list tielo -1 {}]] $group]
    set width 0
    foreach cell $cells {
        incr width [[master [lindex $cell 0]] getWidth]
    }
    if {$x > 0 && $x + $width > $row_limit} {
        incr row
        set x 0
    }
    lappend ::layout [list $row $x $cells]
    incr x $width
    set ::cluster_width [expr {max($::cluster_width, $x)}]
}
set ::cluster_rows [expr {$row + 1}]
set ::cluster_height [expr {$::cluster_rows * $row_height}]

# Taken areas: macros with their halos, and cells placed fixed here
set ::taken {}
set halo [um $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A free spot of width x rows at (x, y): every row present and wide enough,
# nothing taken within a site's gap
proc free_spot {x y width count} {
    set gap [expr {2 * $::site_width}]
    set room [um $::env(SPARE_ROOM)]
    foreach area $::taken {
        lassign $area ax0 ay0 ax1 ay1
        if {$x - $gap < $ax1 && $ax0 < $x + $width + $gap && $y < $ay1 && $ay0 < $y + $count * $::row_height} {
            return 0
        }
    }
    # Rows around the cluster too, SPARE_ROOM on every side, so that no
    # cluster fills a narrow strip that the placed cells need
    set extra [expr {int(ceil(double($room) / $::row_height))}]
    for {set r -$extra} {$r < $count + $extra} {incr r} {
        set ry [expr {$y + $r * $::row_height}]
        if {![dict exists $::rows $ry]} {
            return 0
        }
        set inside 0
        foreach segment [dict get $::rows $ry] {
            lassign $segment sx0 sx1
            if {$x - $room >= $sx0 && $x + $width + $room <= $sx1} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

# Nearest free spot to (x, y) on the site and row grid, within SPARE_SEARCH
set ::core [$block getCoreArea]
proc nearest_spot {x y width count} {
    set step [expr {10 * $::site_width}]
    set limit [um $::env(SPARE_SEARCH)]
    set x0 [$::core xMin]
    set y0 [$::core yMin]
    for {set ring 0} {$ring * $step <= $limit} {incr ring} {
        set best ""
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} {
                    continue
                }
                set cx [expr {$x + $i * $step - $width / 2}]
                set cy [expr {$y + $j * $step - $count * $::row_height / 2}]
                set cx [expr {$x0 + round(double($cx - $x0) / $::site_width) * $::site_width}]
                set cy [expr {$y0 + round(double($cy - $y0) / $::row_height) * $::row_height}]
                if {[free_spot $cx $cy $width $count]} {
                    set d [expr {abs($cx + $width / 2 - $x) + abs($cy + $count * $::row_height / 2 - $y)}]
                    if {$best eq "" || $d < [lindex $best 0]} {
                        set best [list $d $cx $cy]
                    }
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return ""
}

proc in_rows {x y} {
    set ry [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height}]
    if {![dict exists $::rows $ry]} {
        return 0
    }
    foreach segment [dict get $::rows $ry] {
        lassign $segment sx0 sx1
        if {$x >= $sx0 && $x < $sx1} {
            return 1
        }
    }
    return 0
}

proc in_keepout {x y} {
    foreach area $::taken {
        lassign $area ax0 ay0 ax1 ay1
        if {$x >= $ax0 && $x < $ax1 && $y >= $ay0 && $y < $ay1} {
            return 1
        }
    }
    return 0
}

# Nearest point to (x, y) on the rows, outside the keep-outs
proc legal_point {x y} {
    foreach area $::taken {
        lassign $area ax0 ay0 ax1 ay1
        if {$x >= $ax0 && $x < $ax1 && $y >= $ay0 && $y < $ay1} {
            set moves [list [list [expr {$ax0 - $x}] 0] [list [expr {$ax1 - $x}] 0] \
                [list 0 [expr {$ay0 - $y}]] [list 0 [expr {$ay1 - $y}]]]
            set best [lindex [lsort -command {apply {{a b} {
                expr {abs([lindex $a 0]) + abs([lindex $a 1]) - abs([lindex $b 0]) - abs([lindex $b 1]) > 0 ? 1 : -1}
            }}} $moves] 0]
            set x [expr {$x + [lindex $best 0]}]
            set y [expr {$y + [lindex $best 1]}]
            break
        }
    }
    if {[in_rows $x $y]} {
        return [list $x $y]
    }
    set best ""
    dict for {ry segments} $::rows {
        set cy [expr {$ry + $::row_height / 2}]
        foreach segment $segments {
            lassign $segment sx0 sx1
            set cx [expr {min(max($x, $sx0), $sx1 - 1)}]
            set d [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $cx $cy]
            }
        }
    }
    return [lrange $best 1 2]
}

proc row_orient {y x} {
    foreach segment [dict get $::rows $y] {
        lassign $segment sx0 sx1 orient
        if {$x >= $sx0 && $x < $sx1} {
            return $orient
        }
    }
    error "spares: no row at $x $y"
}

proc place_cell {inst x y} {
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# One cluster at its lower left corner (x, y)
set ::clusters {}
set ::spare_list {}
proc add_cluster {x y} {
    set number [llength $::clusters]
    set prefix [format "spare_c%03d" $number]
    set tie_nets {}
    foreach entry $::layout {
        lassign $entry row offset cells
        set cx [expr {$x + $offset}]
        set cy [expr {$y + $row * $::row_height}]
        set tie_net ""
        foreach cell $cells {
            lassign $cell kind index pins
            if {$kind eq "tielo"} {
                set tie_index [llength [lsearch -all -glob $::spare_list "${prefix}_tielo_*"]]
                set name "${prefix}_tielo_$tie_index"
                set tie_net [odb::dbNet_create $::block "${prefix}_lo_$tie_index"]
                lappend tie_nets $tie_net
            } else {
                set name "${prefix}_${kind}_$index"
            }
            set inst [odb::dbInst_create $::block [master $kind] $name]
            if {$kind eq "tielo"} {
                [$inst findITerm L_LO] connect $tie_net
            }
            foreach pin $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "spares: sg13g2_$kind has no pin $pin"
                }
                $iterm connect $tie_net
            }
            place_cell $inst $cx $cy
            lappend ::spare_list $name
            incr cx [[$inst getMaster] getWidth]
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    set box [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
    lappend ::taken $box
    lappend ::clusters [list [expr {$x + $::cluster_width / 2}] [expr {$y + $::cluster_height / 2}]]
}

proc try_cluster {x y} {
    set spot [nearest_spot $x $y $::cluster_width $::cluster_rows]
    if {$spot eq ""} {
        return 0
    }
    add_cluster {*}$spot
    return 1
}

# Placed logic cells, and the control logic among them
set ::cells {}
set control {}
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    # Port buffers stand at their pins, and global placement spreads some
    # cells over the notch and the keep-outs: legal placement moves them to
    # the nearest free rows, where they count
    lappend ::cells [legal_point $cx $cy]
    if {[regexp $::env(SPARE_CONTROL) [$inst getName]]} {
        lappend control [list $cx $cy]
    }
}

# Revision field: sixteen tie cells in one row, each bit's high and low side
# by side, at the nearest free spot to the register file's cells
set revision {}
set rx 0
set ry 0
set regfile 0
foreach inst [$block getInsts] {
    if {[string match "u_regfile.u_revision.*" [$inst getName]]} {
        lappend revision $inst
    } elseif {[string match "u_regfile.*" [$inst getName]]} {
        set box [$inst getBBox]
        set rx [expr {$rx + ([$box xMin] + [$box xMax]) / 2}]
        set ry [expr {$ry + ([$box yMin] + [$box yMax]) / 2}]
        incr regfile
    }
}
if {[llength $revision] != 16 || $regfile == 0} {
    error "spares: [llength $revision] revision cells, 16 expected, beside $regfile register file cells"
}
set revision [lsort -command {apply {{a b} {
    regexp {g_bit\\?\[(\d+)\\?\]\.u_(\w+)} [$a getName] -> ba ka
    regexp {g_bit\\?\[(\d+)\\?\]\.u_(\w+)} [$b getName] -> bb kb
    if {$ba != $bb} { return [expr {$bb - $ba}] }
    string compare $ka $kb
}}} $revision]
set width 0
foreach inst $revision {
    incr width [[$inst getMaster] getWidth]
}
set spot [nearest_spot [expr {$rx / $regfile}] [expr {$ry / $regfile}] $width 1]
if {$spot eq ""} {
    error "spares: no free row beside the register file for the revision field"
}
lassign $spot x y
foreach inst $revision {
    place_cell $inst $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr x [[$inst getMaster] getWidth]
}
lappend ::taken [list [lindex $spot 0] [lindex $spot 1] $x [expr {[lindex $spot 1] + $row_height}]]
puts [format "spares: revision field at (%.2f, %.2f)" [expr {[lindex $spot 0] / double($dbu)}] \
    [expr {[lindex $spot 1] / double($dbu)}]]

# Lattice
# Points (m, n) SPARE_PITCH apart with m + n even: rows SPARE_PITCH apart,
# points twice that apart in a row, every other row offset by half. Each
# point of the plane then lies within SPARE_PITCH (Manhattan) of one. Where
# the control logic is dense, the same lattice at half the pitch adds its
# points: where the tile of that size around a point holds SPARE_DENSE_CELLS
# control cells.
set pitch [um $::env(SPARE_PITCH)]
set half [expr {$pitch / 2}]
set x0 [$::core xMin]
set y0 [$::core yMin]
set tiles [dict create]
foreach point $control {
    lassign $point cx cy
    set key [list [expr {int(floor(double($cx - $x0 + $half / 2) / $half))}] \
        [expr {int(floor(double($cy - $y0 + $half / 2) / $half))}]]
    dict incr tiles $key
}
set base 0
set added 0
set missed 0
for {set j 0} {$y0 + $j * $half <= [$::core yMax] + $half / 2} {incr j} {
    for {set i 0} {$x0 + $i * $half <= [$::core xMax] + $half / 2} {incr i} {
        if {($i + $j) % 2 != 0} {
            continue
        }
        set on_base [expr {$i % 2 == 0 && $j % 2 == 0 && ($i / 2 + $j / 2) % 2 == 0}]
        set count [expr {[dict exists $tiles [list $i $j]] ? [dict get $tiles [list $i $j]] : 0}]
        if {!$on_base && $count < $::env(SPARE_DENSE_CELLS)} {
            continue
        }
        # A point off the core's rows, or in a macro's keep-out, takes the
        # nearest free spot within SPARE_SEARCH; the coverage pass below
        # mends what that leaves.
        set x [expr {min([$::core xMax], $x0 + $i * $half)}]
        set y [expr {min([$::core yMax], $y0 + $j * $half)}]
        if {[try_cluster $x $y]} {
            if {$on_base} {
                incr base
            } else {
                incr added
            }
        } else {
            incr missed
        }
    }
}
puts "spares: $base clusters on the lattice, $added where the control logic is dense, $missed points without a free spot"

# Coverage: a cluster near each placed cell that is still out of reach
set reach [um $::env(SPARE_PITCH)]
proc far_cells {reach} {
    set bucket [expr {$reach}]
    set grid [dict create]
    foreach c $::clusters {
        lassign $c cx cy
        dict lappend grid [list [expr {$cx / $bucket}] [expr {$cy / $bucket}]] $c
    }
    set far {}
    foreach cell $::cells {
        lassign $cell x y
        set bx [expr {$x / $bucket}]
        set by [expr {$y / $bucket}]
        set near 0
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} {
                set key [list [expr {$bx + $di}] [expr {$by + $dj}]]
                if {![dict exists $grid $key]} {
                    continue
                }
                foreach c [dict get $grid $key] {
                    if {abs([lindex $c 0] - $x) + abs([lindex $c 1] - $y) <= $reach} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {!$near} {
            lappend far $cell
        }
    }
    return $far
}
set extra 0
for {set round 0} {$round < 200} {incr round} {
    set far [far_cells $reach]
    if {[llength $far] == 0} {
        break
    }
    # The far cell nearest the lower left, and the cluster at the median of
    # the far cells within reach of it, which lies within reach of it too
    set first [lindex [lsort -integer -index 0 [lsort -integer -index 1 $far]] 0]
    lassign $first fx fy
    set xs {}
    set ys {}
    foreach cell $far {
        lassign $cell x y
        if {abs($x - $fx) + abs($y - $fy) <= $reach} {
            lappend xs $x
            lappend ys $y
        }
    }
    set mx [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set my [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    if {abs($mx - $fx) + abs($my - $fy) > $reach / 2} {
        set mx [expr {($mx + $fx) / 2}]
        set my [expr {($my + $fy) / 2}]
    }
    if {![try_cluster $mx $my] && ![try_cluster $fx $fy]} {
        error "spares: no free spot near [expr {$fx / $dbu}] [expr {$fy / $dbu}] um for a cluster"
    }
    incr extra
}
set far [far_cells $reach]
if {[llength $far] > 0} {
    error "spares: [llength $far] placed cells stay out of reach of every cluster"
}
puts "spares: $extra clusters added for reach, [llength $::clusters] clusters, [llength $::spare_list] spare cells"

# Spare list of the placement: name, cell, location, orientation
set handle [open $::env(SPARE_LIST) w]
puts $handle "# Spare cells as placed after global placement (flow/spares.tcl): name cell x_um y_um orientation"
foreach name $::spare_list {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $handle
