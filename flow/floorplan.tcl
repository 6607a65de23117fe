# Floorplan of pfb: L-shaped die, macros, pins and power grid

source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design pfb
source flow/constraints.tcl

set out $::env(FLOORPLAN_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_swap.tcl

# Die size
# The die is sized for the cells as swapped to scan, plus the macros, at the
# starting utilization of the L-shaped core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set aspect $::env(DIE_ASPECT)
set notch [expr {$::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT)}]
set margin $::env(CORE_MARGIN)
set core_needed [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# (aspect H - 2 margin)(H - 2 margin) - notch aspect H^2 = core_needed
set a [expr {$aspect * (1.0 - $notch)}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Die corners on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc snap {value step} {
    expr {round($value / $step) * $step}
}
set die_height [snap $height $row_height]
set die_width [snap [expr {$aspect * $height}] $site_width]

# Frozen outline
# The outline was frozen at the first release's RTL freeze (specification,
# Frozen outline). A netlist of another size keeps that die, and only the
# starting utilization moves.
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
    puts [format "floorplan: the cells alone would give a die of %.2f x %.2f um" $die_width $die_height]
    lassign $::env(FROZEN_DIE) die_width die_height
}
set notch_x [snap [expr {$die_width * (1.0 - $::env(NOTCH_WIDTH))}] $site_width]
set notch_y [snap [expr {$die_height * (1.0 - $::env(NOTCH_HEIGHT))}] $row_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, notch from (%.2f, %.2f)" \
    $cell_area $macro_area $die_width $die_height $notch_x $notch_y]

# Core on whole sites and rows, at least the margin inside the die
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
proc up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}
set core_left [up $margin $site_width]
set core_bottom [up $margin $row_height]
set core_right [down [expr {$die_width - $margin}] $site_width]
set core_top [expr {$core_bottom + [down [expr {$die_height - $margin - $core_bottom}] $row_height]}]
set corner_x [down [expr {$notch_x - $margin}] $site_width]
set corner_y [expr {$core_bottom + [down [expr {$notch_y - $margin - $core_bottom}] $row_height]}]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $corner_y \
    $corner_x $corner_y $corner_x $core_top $core_left $core_top]
initialize_floorplan -die_area $die -core_area $core -site $::env(SITE)

# Tracks on the cells' grid
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/macros.tcl
source flow/pins.tcl
source flow/pdn.tcl

write_db $out/pfb.odb
write_def $out/pfb.def
write_verilog $out/pfb.v
