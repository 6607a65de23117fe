# Trial of a metal-only revision change on the final layout
#
# Sets the revision field (specification, Revision field) to REVISION_VALUE
# on a copy of the final database: each changed bit's read net moves from the
# cell of its pair that drives it now to the other one, and the unread net
# takes the freed cell, so both cells keep a net as before. Only the two nets
# of each changed bit lose their wires, and the router lays them again; no
# cell is added, removed, sized or moved. scripts/compare_base.py then holds
# the streamed layout against the release's: every layer below Metal1's
# wiring must be identical.

source flow/libraries.tcl
read_db $::env(FINAL_DIR)/pfb.odb

set out $::env(REVISION_DIR)
set block [ord::get_db_block]
set value [expr {$::env(REVISION_VALUE)}]
if {$value < 0 || $value > 255} {
    error "revision: value $::env(REVISION_VALUE) is not a byte"
}

proc cell_of {bit kind} {
    set name "u_regfile.u_revision.g_bit\\\[$bit\\\].u_$kind"
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst "u_regfile.u_revision.g_bit\[$bit\].u_$kind"]
    }
    if {$inst eq "NULL"} {
        error "revision: no cell $name"
    }
    return $inst
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "revision: [$inst getName] has no output"
}

# Before: which cell of each pair drives a net with loads
set before 0
set touched {}
set cells {}
for {set bit 0} {$bit < 8} {incr bit} {
    set high [output_of [cell_of $bit high]]
    set low [output_of [cell_of $bit low]]
    set high_net [$high getNet]
    set low_net [$low getNet]
    set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
    set low_loads [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} {
        error "revision: bit $bit has loads on [expr {$high_loads > 0 ? "both" : "neither"}] of its cells"
    }
    set current [expr {$high_loads > 0}]
    set before [expr {$before | ($current << $bit)}]
    set wanted [expr {($value >> $bit) & 1}]
    if {$current == $wanted} {
        continue
    }
    # Swap the two outputs' nets
    foreach net [list $high_net $low_net] {
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend touched $net
        }
    }
    foreach iterm [list $high $low] {
        [$iterm getInst] setDoNotTouch 0
    }
    $high disconnect
    $low disconnect
    if {$low_net ne "NULL"} {
        $high connect $low_net
    }
    if {$high_net ne "NULL"} {
        $low connect $high_net
    }
    foreach iterm [list $high $low] {
        [$iterm getInst] setDoNotTouch 1
    }
    lappend cells $bit
}
puts [format "revision: 0x%02x -> 0x%02x, bits changed: %s, %d nets to route" $before $value \
    [expr {[llength $cells] ? [join $cells {, }] : "none"}] [llength $touched]]

# Placement is left as it is: every instance keeps its place and cell
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
global_route -end_incremental -guide_file $out/pfb.guide
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach net $touched {
    $net setDoNotTouch 1
}

set moved 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} {
        incr moved
    }
}
if {$moved > 0 || [dict size $placed] != [llength [$block getInsts]]} {
    error "revision: $moved cells moved or changed"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "revision: no cell moved or changed, $antennas antenna violations"

write_db $out/pfb.odb
write_def $out/pfb.def
write_verilog $out/pfb.v
