# Hand-off views of the final layout, one step a session
# Steps: layout (abstract and netlists), slow and fast (parasitics and the
# functional mode's timing model at that corner), shift_slow and shift_fast
# (the shift mode's timing model on that corner's parasitics), func and shift
# (constraints of that mode).

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# Libraries
# A corner's timing model is written with that corner alone loaded, because
# with both the fast model takes the slow corner's clock-to-output times.
if {$step in {slow fast}} {
    set corners $step
} elseif {[regexp {^shift_(slow|fast)$} $step -> corner]} {
    set corners $corner
} else {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${upper}_LIB)
    foreach lib $::env(SRAM_${upper}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(FINAL_DIR)/pfb.odb

if {$step eq "layout"} {
    # Abstract
    # The writer obstructs the notch on every layer and grows its obstructions
    # over the pins. We keep its pins and antenna figures, and draw the
    # obstructions anew: OVERLAP gives the L as the outline for placement,
    # each of the block's layers is covered over the L with its pins cut out
    # at the layer's spacing, and TopMetal2 and the notch stay free.
    set writer $out/pfb.writer.lef
    write_abstract_lef $writer
    set file [open $writer]
    set lines [split [read $file] "\n"]
    close $file
    file delete $writer

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set die {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lappend die {*}$point
    }

    # The L as rectangles, one band between each pair of corner heights
    set xs [lsort -integer -unique [lmap {x y} $die {set x}]]
    set ys [lsort -integer -unique [lmap {x y} $die {set y}]]
    set outline {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set y [expr {($bottom + $top) / 2.0}]
        set start ""
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set x [expr {($left + $right) / 2.0}]
            set inside 0
            foreach {xa ya} $die {xb yb} [concat [lrange $die 2 end] [lrange $die 0 1]] {
                if {($ya > $y) != ($yb > $y) && $x < $xa + ($y - $ya) * ($xb - $xa) / double($yb - $ya)} {
                    set inside [expr {!$inside}]
                }
            }
            if {$inside && $start eq ""} {
                set start $left
            } elseif {!$inside && $start ne ""} {
                lappend outline [list $start $bottom $left $top]
                set start ""
            }
        }
        if {$start ne ""} {
            lappend outline [list $start $bottom [lindex $xs end] $top]
        }
    }

    # Pin shapes of the writer, by layer
    set pins {}
    set layer ""
    set in_port 0
    foreach line $lines {
        if {[regexp {^\s*PORT\s*$} $line]} {
            set in_port 1
        } elseif {$in_port && [regexp {^\s*END\s*$} $line]} {
            set in_port 0
        } elseif {$in_port && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$in_port && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            dict lappend pins $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        } elseif {$in_port} {
            error "views: abstract port line not understood: $line"
        }
    }

    proc subtract {rects cut} {
        lassign $cut cx0 cy0 cx1 cy1
        set result {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
                lappend result $rect
                continue
            }
            set ya [expr {max($y0, $cy0)}]
            set yb [expr {min($y1, $cy1)}]
            if {$cy0 > $y0} { lappend result [list $x0 $y0 $x1 $cy0] }
            if {$cy1 < $y1} { lappend result [list $x0 $cy1 $x1 $y1] }
            if {$cx0 > $x0} { lappend result [list $x0 $ya $cx0 $yb] }
            if {$cx1 < $x1} { lappend result [list $cx1 $ya $x1 $yb] }
        }
        return $result
    }
    proc lef_rects {rects dbu} {
        lmap rect $rects {
            format "      RECT %s ;" [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}]]
        }
    }

    # Obstructions
    # TopMetal2 belongs to the top level.
    set obstructions [list "  OBS" "    LAYER OVERLAP ;" {*}[lef_rects $outline $dbu]]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set spacing [[$tech findLayer $name] getSpacing]
        set rects $outline
        if {[dict exists $pins $name]} {
            foreach pin [dict get $pins $name] {
                lassign $pin x0 y0 x1 y1
                set rects [subtract $rects [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                    [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
            }
        }
        lappend obstructions "    LAYER $name ;" {*}[lef_rects $rects $dbu]
    }
    lappend obstructions "  END"

    set start [lsearch -regexp $lines {^\s*OBS\s*$}]
    set end [lsearch -regexp $lines {^END\s+pfb\s*$}]
    if {$start < 0 || $end < $start} {
        error "views: abstract has no OBS section before END pfb"
    }
    set file [open $out/pfb.lef w]
    puts $file [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines $end end]] "\n"]
    close $file

    # Netlists
    # Fill cells stay only in the netlist with supplies.
    write_verilog -remove_cells $::env(FILL_CELLS) $out/pfb.v
    write_verilog -include_pwr_gnd $out/pfb_power.v

} elseif {$step in {slow fast}} {
    source flow/via_resistance.tcl

    # Parasitics
    # The platform's rules are nominal only. As in sign-off, the slow corner
    # takes 12% more capacitance (max RC) and the fast one 12% less (min RC),
    # the spread of the kit's other rule sets, by the SPEF's unit.
    set scale $::env(RCX_SCALE_[string toupper $step])
    set nominal $out/pfb_$step.nominal.spef
    set spef $out/pfb_$step.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    set in [open $nominal]
    set file [open $spef w]
    while {[gets $in line] >= 0 && $line ne "*C_UNIT 1 PF"} {
        puts $file $line
    }
    if {[eof $in]} {
        error "views: $nominal has no *C_UNIT line"
    }
    puts $file "*C_UNIT $scale PF"
    fcopy $in $file
    close $in
    close $file
    file delete $nominal
    read_spef $spef

    # Timing model of the functional mode
    set ::clock_tree_built 1
    set SIGNOFF_MODE func
    read_sdc flow/views.sdc
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -group_path_count 1 -format end -digits 3
    write_timing_model -library_name pfb_$step $out/pfb_$step.lib

} elseif {[regexp {^shift_(slow|fast)$} $step -> corner]} {
    source flow/via_resistance.tcl

    # Timing model of the shift mode, on the parasitics of the corner's step
    read_spef $out/pfb_$corner.spef
    set ::clock_tree_built 1
    set SIGNOFF_MODE shift
    read_sdc flow/views.sdc
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -group_path_count 1 -format end -digits 3
    write_timing_model -library_name pfb_shift_$corner $out/pfb_shift_$corner.lib

} else {
    # Mode constraints
    # Port budgets count from the mean clock arrival at both corners.
    read_spef -corner slow $out/pfb_slow.spef
    read_spef -corner fast $out/pfb_fast.spef
    set ::clock_tree_built 1
    set SIGNOFF_MODE $step
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc $out/pfb_$step.sdc
}
