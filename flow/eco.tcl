# ECO on the routed database: timing repair on extracted wires, then
# incremental global and detailed routing of what changed

source flow/corners.tcl
read_db $::env(ROUTE_DIR)/pfb.odb
source flow/constraints.tcl
source flow/timing_report.tcl

set out $::env(ECO_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# The constraints are read again between two readings of the parasitics, as
# in sign-off, so that port budgets count from the registers' arrival on
# extracted wires and the loads that they set are timed.
write_corner_parasitics $out
read_corner_parasitics $out
source flow/post_tree.tcl
read_corner_parasitics $out
report_stage_timing $out before_

# Repair
# The setup margin covers what the routing of the repaired nets adds after
# repair has timed them on estimates, and the largest amount by which the
# final report was seen to read a path better than sign-off.
set count [llength [$block getInsts]]
global_route -start_incremental

# Port buffers
# Every port that switches in some mode meets its logic through one buffer,
# and the placement step holds each port net whose only load is a buffer.
# scan_en's net had two buffers after the placement's repair, so it was not
# held, and the tree step's repair took one of them out and put its load, a
# scan flop's scan enable, on the port net, where it missed hold in shift at
# the fast corner (run 032). Such loads go behind the port net's buffer here,
# and the net is held. test_mode is left as it is: it is static in both
# modes, and no mode times a change of it.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
        || [$bterm getName] in {clk cfg_clk test_mode}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} {
        continue
    }
    set buffer ""
    foreach iterm $iterms {
        if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
            break
        }
    }
    if {$buffer eq ""} {
        # The placement's repair can also take the port buffer out altogether
        # and leave the port on an inverter and a load. A new buffer then
        # goes at the port and takes every load; legal placement follows.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)] \
                        "eco_port_buffer_[$bterm getName]"]
        set pin [$bterm getBBox]
        $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block "eco_port_net_[$bterm getName]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffered
        puts "eco: [$bterm getName]: no buffer among [llength $iterms] loads, [$buffer getName] inserted"
    }
    set buffered [[$buffer findITerm X] getNet]
    # Both nets lose their wires and are routed again
    foreach changed [list $net $buffered] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    foreach iterm $iterms {
        if {[$iterm getInst] eq $buffer} {
            continue
        }
        $iterm disconnect
        $iterm connect $buffered
        puts "eco: [$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [$buffer getName]"
        incr moved
    }
    $net setDoNotTouch 1
}
puts "eco: $moved port loads moved behind their port's buffer"
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Buffers and inverters whose outputs drive nothing
# Repair can move every load of an inverter elsewhere and leave the cell in
# place. It then serves no function, so it goes, and the nets at its inputs
# are routed again. Spare cells, which are dont_touch, stay.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set loaded 1
            }
        } else {
            lappend inputs $net
        }
    }
    if {!$loaded} {
        foreach net $inputs {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "eco: $removed unloaded buffers and inverters removed"
detailed_placement
global_route -end_incremental -guide_file $out/pfb.guide
puts "eco: [expr {[llength [$block getInsts]] - $count}] cells added"
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)

# Routing of the changed nets
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Shorts between signal nets and antennas left by the router
# The router can end on a short between two nets of the changed region, and
# rerouted long nets can break antenna rules again. The shorted nets lose
# their wires, diodes go where antennas remain, and the router runs once more.
# The shorts at the notch's edge are the pins' own (integration notes) and
# are left.
proc signal_shorts {report} {
    set nets {}
    set text [read [set handle [open $report]]]
    close $handle
    foreach {all first second} [regexp -all -inline {srcs: net:(\S+) net:(\S+)} $text] {
        lappend nets $first $second
    }
    lsort -unique $nets
}
set shorted [signal_shorts $out/drc.rpt]
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco: [llength $shorted] nets in signal shorts, $antennas antenna violations"
if {[llength $shorted] > 0 || $antennas > 0} {
    foreach name $shorted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name of a short"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$antennas > 0} {
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    }
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set shorted [signal_shorts $out/drc.rpt]
    set antennas [check_antennas -report_file $out/antenna.rpt]
    puts "eco: after the second route, [llength $shorted] nets in signal shorts, $antennas antenna violations"
}
check_placement

write_db $out/pfb.odb
write_def $out/pfb.def

write_corner_parasitics $out
read_corner_parasitics $out
report_stage_timing $out
file delete $out/pfb_slow.spef $out/pfb_fast.spef
