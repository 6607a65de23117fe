# Timing views, parasitics and constraints read back as the top level reads them
# Step netlist: the final netlist with each corner's SPEF and each mode's SDC.
# Step liberty: each corner's timing model on its own, in a netlist that
# holds the block as one cell.

set views $::env(VIEWS_DIR)
set step $::env(VIEWS_CHECK)
set failures {}

foreach corner {slow fast} {
    set upper [string toupper $corner]
    set libraries($corner) [list $::env(STDCELL_${upper}_LIB) {*}$::env(SRAM_${upper}_LIBS)]
}

# Clock-to-output of the result port, the figure that the two steps compare
set probe res_valid

proc worst_slack {scene delay} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.3f [expr {$worst * 1e9}]
}

proc arrival {port scene} {
    set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max -scenes $scene] 0]
    if {$path_end eq ""} {
        error "views: no path to $port in $scene"
    }
    expr {[$path_end data_arrival_time] * 1e9}
}

if {$step eq "netlist"} {
    foreach corner {slow fast} {
        foreach lib $libraries($corner) {
            read_liberty $lib
        }
    }
    read_verilog $views/pfb.v
    link_design pfb

    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
    puts "views: pfb.v has [dict size $ports] ports, [llength [get_cells *]] instances, [llength [get_nets *]] nets"

    # Liberty pins against the ports
    # Read after linking, so that the netlist's module is not taken for the cell
    foreach corner {slow fast} {
        set library pfb_$corner
        read_liberty $views/$library.lib
        if {[get_lib_cells -quiet $library/pfb] eq ""} {
            error "views: $library.lib has no cell pfb"
        }
        set pins {}
        foreach pin [get_lib_pins $library/pfb/*] {
            if {![$pin is_bus]} {
                dict set pins [get_name $pin] [get_property $pin direction]
            }
        }
        dict for {name direction} $ports {
            if {![dict exists $pins $name]} {
                lappend failures "$library.lib has no pin $name"
            } elseif {[dict get $pins $name] ne $direction} {
                lappend failures "$library.lib has $name as [dict get $pins $name], the netlist as $direction"
            }
        }
        dict for {name direction} $pins {
            if {![dict exists $ports $name]} {
                lappend failures "$library.lib pin $name is no port"
            }
        }
        puts "views: $library.lib has [dict size $pins] pins"
    }

    # Constraints of each mode
    # A name that matches nothing only warns, and the Makefile fails on warnings.
    foreach mode {func shift} {
        set_mode $mode
        read_sdc $views/pfb_$mode.sdc
        set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
        if {[llength $clocks] != 2} {
            lappend failures "pfb_$mode.sdc has clocks [join $clocks {, }]"
        }
        puts "views: pfb_$mode.sdc read, [join $clocks {, }]"
    }

    # Conditions of the timing models: the SDC that they were written from,
    # without input drivers, and no derates, which the top level puts on the
    # models' arcs itself
    set_mode model
    set ::clock_tree_built 1
    set SIGNOFF_MODE func
    read_sdc flow/views.sdc
    set_propagated_clock [all_clocks]
    foreach type {cell_delay net_delay} {
        set_timing_derate -early 1.0 -$type
        set_timing_derate -late 1.0 -$type
    }

    # Parasitics
    foreach corner {slow fast} {
        set spef $views/pfb_$corner.spef
        set file [open $spef]
        set unit ""
        while {[gets $file line] >= 0 && $unit eq ""} {
            regexp {^\*C_UNIT (\S+) PF} $line -> unit
        }
        close $file
        read_spef -name $spef $spef
        foreach mode {func shift model} {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $spef
        }
        with_output_to_variable text [list report_parasitic_annotation -name $spef -report_unannotated]
        if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            error "views: no annotation report for $spef"
        }
        # Outputs that drive no net or a net without loads (the spare cells'
        # outputs and the revision field's unused tie cells) have no
        # parasitics to annotate; they are counted apart, and every other
        # unannotated driver fails.
        set open_outputs 0
        set missing 0
        set section ""
        foreach line [split $text \n] {
            if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
                continue
            }
            set name [string trim $line]
            if {$section ne "unannotated" || $name eq ""} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                error "views: unannotated driver $name is not a pin"
            }
            # An unconnected pin gives the NULL net
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}
                || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
                incr open_outputs
            } else {
                incr missing
            }
        }
        if {$open_outputs + $missing != $listed} {
            error "views: $listed unannotated drivers reported, [expr {$open_outputs + $missing}] read"
        }
        if {$missing || $partial} {
            lappend failures "pfb_$corner.spef leaves $missing drivers unannotated and $partial in part"
        }
        puts "views: pfb_$corner.spef read, capacitance unit $unit pF, $missing drivers unannotated, $partial in part, $open_outputs outputs without loads"
    }

    # Worst slack of each mode and corner
    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts "views: $scene worst setup slack [worst_slack $scene max] ns, hold [worst_slack $scene min] ns"
        }
    }

    # Mean clock arrival at the registers, which the port budgets count from
    source /opt/signoff/sdc.tcl
    set_mode func
    foreach clock {clk cfg_clk} {
        foreach corner {slow fast} {
            puts [format "views: mean arrival of %s at its registers, %s corner, %.3f ns" \
                $clock $corner [mean_clock_arrival $clock func_$corner]]
        }
    }

    # Clock-to-output of the netlist, for the liberty step
    set file [open $views/clock_to_output.txt w]
    foreach corner {slow fast} {
        set time [arrival $probe model_$corner]
        puts $file "$corner $time"
        puts [format "views: netlist clk to %s at %s %.3f ns, %.3f ns with derates and input drivers" \
            $probe $corner $time [arrival $probe func_$corner]]
    }
    close $file

} elseif {$step eq "liberty"} {
    foreach corner {slow fast} {
        read_liberty $views/pfb_$corner.lib
    }

    # One instance of the block, with every pin on a port of the same name
    set buses {}
    set scalars {}
    foreach pin [get_lib_pins pfb_slow/pfb/*] {
        if {[$pin is_bus]} {
            continue
        }
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set bus_direction $base $direction
        } else {
            dict set scalars $name $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set bits [lsort -integer $bits]
        lappend declarations "  [dict get $bus_direction $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
        lappend connections ".$base\($base\)"
    }
    dict for {name direction} $scalars {
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
    set ports [concat [dict keys $buses] [dict keys $scalars]]
    set wrapper $views/pfb_top.v
    set file [open $wrapper w]
    puts $file "module pfb_top ([join $ports {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  pfb u_pfb ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design pfb_top
    file delete $wrapper

    # The block's clocks as the top level propagates them, and its output load
    set_mode func
    create_clock -name clk -period 6.788 [get_ports clk]
    create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
    set_load 0.020 [all_outputs]
    set_output_delay 0.0 -clock clk [get_ports $probe]
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        define_scene $corner -mode func -liberty $views/pfb_$corner.lib
    }

    # Each view's clock-to-output against the netlist's at its corner
    set file [open $views/clock_to_output.txt]
    set netlist [read $file]
    close $file
    foreach corner {slow fast} {
        set time($corner) [arrival $probe $corner]
        set reference [dict get $netlist $corner]
        puts [format "views: pfb_%s.lib clk to %s %.3f ns, netlist %.3f ns" $corner $probe $time($corner) $reference]
        if {abs($time($corner) - $reference) > 0.02 * $reference} {
            lappend failures [format "pfb_%s.lib gives clk to %s %.3f ns, the netlist %.3f ns at that corner" \
                $corner $probe $time($corner) $reference]
        }
    }
    if {$time(fast) >= $time(slow)} {
        lappend failures "pfb_fast.lib is no faster than pfb_slow.lib at $probe"
    }

    # Insertion delay that the top level balances against, from the models'
    # clock tree arcs at the smallest input slew
    foreach corner {slow fast} {
        set file [open $views/pfb_$corner.lib]
        set text [read $file]
        close $file
        foreach clock {clk cfg_clk} {
            set start [string first "pin(\"$clock\")" $text]
            set end [string first "pin(" $text [expr {$start + 1}]]
            set body [string range $text $start $end]
            set found {}
            foreach {-> type value} [regexp -all -inline \
                {timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $body] {
                dict set found $type $value
            }
            if {$start < 0 || [dict size $found] != 2} {
                lappend failures "pfb_$corner.lib has no clock tree arcs on $clock"
                continue
            }
            puts [format "views: pfb_%s.lib insertion delay of %s %.3f to %.3f ns" $corner $clock \
                [dict get $found min] [dict get $found max]]
        }
    }

} else {
    error "views: unknown check step $step"
}

foreach failure $failures {
    puts "views: $failure"
}
if {[llength $failures]} {
    error "views: [llength $failures] failures"
}
