# Pin placement
# Pins go on the edges that face their neighbours: measurements on the
# notch's bottom edge, aiding on its west edge, results, clk and rst_n on the
# bottom edge, and the register, BIST and test ports on the left edge. Edges
# that run east to west take Metal4 pins, the others Metal3.

set pin_width 0.2
set pin_length 1.0
set edge_margin 20.0

# Ports of a group in bus order, by a pattern on their names
proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp $pattern $name]} {
            set base $name
            set bit 0
            regexp {^(.*)\[(\d+)\]$} $name -> base bit
            lappend found [list $base $bit $bterm]
        }
    }
    lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }
}

# Spread pins evenly along one edge, each on a routing track
proc line_up {bterms edge from to} {
    global pin_width pin_length notch_x notch_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $bterms]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / double($count)}]
    set layer [[[ord::get_db] getTech] findLayer [expr {$edge in {left notch_west} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]]
    set pitch [expr {$edge in {left notch_west} ? 0.42 : 0.48}]
    if {$step < 2 * $pitch} {
        error "pins: $count pins do not fit on the $edge edge between $from and $to"
    }
    set half [expr {$pin_width / 2.0}]
    set index 0
    foreach bterm $bterms {
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $edge {
            bottom { set box [list [expr {$along - $half}] 0 [expr {$along + $half}] $pin_length] }
            left { set box [list 0 [expr {$along - $half}] $pin_length [expr {$along + $half}]] }
            notch_bottom { set box [list [expr {$along - $half}] [expr {$notch_y - $pin_length}] [expr {$along + $half}] $notch_y] }
            notch_west { set box [list [expr {$notch_x - $pin_length}] [expr {$along - $half}] $notch_x [expr {$along + $half}]] }
        }
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}[lmap value $box { expr {int(round($value * $dbu))} }]
        $pin setPlacementStatus FIRM
        incr index
    }
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        }
    }
    error "pins: no macro $pattern"
}
set state_box [macro_box {^u_state\.u_macro$}]
set noise_box [macro_box {^u_noise\.u_macro$}]
set buffer_box [macro_box {^u_meas_buf\.u_macro$}]

# Measurement port, notch bottom edge
line_up [ports_like {^meas_}] notch_bottom [expr {$notch_x + $edge_margin}] [expr {$die_width - $edge_margin}]

# Aiding port, notch west edge above the measurement buffer
line_up [ports_like {^aid_}] notch_west [expr {[lindex $buffer_box 3] + $halo + $edge_margin}] [expr {$die_height - $edge_margin}]

# Result port, bottom edge next to the state bank
set from [expr {[lindex $state_box 2] + $halo + $edge_margin}]
line_up [ports_like {^res_}] bottom $from [expr {$from + 450.0}]

# Compute clock and reset, bottom edge
set middle [expr {$die_width / 2.0}]
line_up [ports_like {^rst_n$}] bottom [expr {$middle - 20.0}] [expr {$middle - 10.0}]
line_up [ports_like {^clk$}] bottom [expr {$middle - 5.0}] [expr {$middle + 5.0}]

# Register, BIST and test ports with their clock and reset, left edge between
# the state and noise banks
set bterms [concat [ports_like {^bist_}] [ports_like {^(test_mode|scan_en|scan_in|scan_out)}] \
    [ports_like {^cfg_(clk|rst_n)$}] [ports_like {^reg_}]]
line_up $bterms left [expr {[lindex $state_box 3] + $halo + $edge_margin}] [expr {[lindex $noise_box 1] - $halo - $edge_margin}]

# Every port placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: no place for [$bterm getName]"
    }
}
