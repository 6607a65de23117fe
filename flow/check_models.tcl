# Timing models against the netlist, port by port
# One session times one side at one corner: MODELS_SIDE netlist (the final
# netlist with the corner's parasitics, both modes) or model (one instance
# of the timing model of the corner and of MODELS_MODE, in a top level that
# only wires it to its ports).
# Both sides get the same top-level conditions in each mode and condition,
# and the session writes, for every port bit, the figures that the compare
# script (scripts/compare_models.py) sets side by side:
#   input:  worst setup and hold slack against its clock, input delay 0
#   output: latest and earliest arrival (clock-to-output), output delay 0
#   clock:  earliest and latest insertion delay to the block's clock pins
# Conditions: sdc, the SDC's driver (sg13g2_buf_4) on every input and 20 fF
# on every output; edge, a slower input edge and a heavier load that a chip
# can present (MODELS_EDGE_SLEW on data inputs, MODELS_CLOCK_SLEW on the
# clock ports, MODELS_EDGE_LOAD on outputs). The port figures are timed
# under the chip's OCV as the integration notes ask the chip to set it: the
# block's own derate lines, read from its SDC, at the top level, which on the
# netlist scale every cell and wire inside and on the model its
# clock-to-output arcs but not its checks. The insertion delays are timed
# without derates (a scene of their own for each mode and condition), since
# the timer leaves a model's clock tree arcs as they are under a derate, and
# the chip balances its tree on the nominal figure. Neither side has clock
# uncertainty.

set views $::env(VIEWS_DIR)
set side $::env(MODELS_SIDE)
set corner $::env(MODELS_CORNER)
set out $::env(MODELS_OUT)
set upper [string toupper $corner]
set libraries [list $::env(STDCELL_${upper}_LIB) {*}$::env(SRAM_${upper}_LIBS)]
set edge_slew $::env(MODELS_EDGE_SLEW)
set clock_slew $::env(MODELS_CLOCK_SLEW)
set edge_load $::env(MODELS_EDGE_LOAD)

# Timing model of each mode at this corner
set model_file(func) $views/pfb_$corner.lib
set model_file(shift) $views/pfb_shift_$corner.lib

# The derate lines of the block's SDC, four of them, as the chip sets them,
# with MODELS_DERATE in place of their figures where it is given (as
# flow/views.sdc writes the models with it)
set file [open $::env(SDC_FILE)]
set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*$} [read $file]]
close $file
if {[llength $derates] != 4} {
    error "models: expected the four derate lines of $::env(SDC_FILE), found [llength $derates]"
}
if {[info exists ::env(MODELS_DERATE)] && $::env(MODELS_DERATE) ne ""} {
    set early [expr {1.0 - $::env(MODELS_DERATE)}]
    set late [expr {1.0 + $::env(MODELS_DERATE)}]
    set derates [lmap line $derates {
        regsub {(-late\s+)[0-9.]+} [regsub {(-early\s+)[0-9.]+} $line "\\1$early"] "\\1$late"
    }]
}
puts "models: derates at the top level: [join [lmap line $derates {string trim $line}] {; }]"

# Ports of cfg_clk, as the block's SDC assigns them; every other data port
# belongs to clk. In shift both clocks come from one source.
proc port_clock {name} {
    if {[regexp {^(reg_(req|we|addr|wdata|ack|rdata)(\[\d+\])?|scan_out\[7\]|cfg_rst_n)$} $name]} {
        return cfg_clk
    }
    return clk
}

# The same top-level conditions on either side
proc boundary {mode condition derated} {
    if {$mode eq "func"} {
        create_clock -name clk -period 6.788 [get_ports clk]
        create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
        set_clock_groups -asynchronous -group clk -group cfg_clk
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        # The resets are asserted at any time and released through the
        # block's synchronizers, so the chip checks no removal on them
        # (integration notes, "Clocks and resets")
        set resets [get_ports rst_n]
        lappend resets [get_ports cfg_rst_n]
        set_false_path -hold -from $resets
    } else {
        create_clock -name clk -period 40.0 [get_ports clk]
        create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
        # scan_en is free in shift, as in the block's SDC
        set_case_analysis 1 [get_ports test_mode]
    }
    set_propagated_clock [all_clocks]
    if {$derated} {
        foreach line $::derates {
            eval $line
        }
    }
    set clocks [get_ports {clk cfg_clk}]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk cfg_clk}} {
            lappend inputs $port
        }
    }
    if {$condition eq "sdc"} {
        set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
        set_load 0.020 [all_outputs]
    } else {
        set_input_transition $::edge_slew $inputs
        set_input_transition $::clock_slew $clocks
        set_load $::edge_load [all_outputs]
    }
    foreach port $inputs {
        set_input_delay 0.0 -clock [port_clock [get_name $port]] $port
    }
    foreach port [all_outputs] {
        set_output_delay 0.0 -clock [port_clock [get_name $port]] $port
    }
}

# Worst of the path ends that find_timing_paths gives, by slack or arrival
proc worst {ends figure delay} {
    set worst ""
    foreach path_end $ends {
        if {$figure eq "slack"} {
            set value [$path_end slack]
        } else {
            set value [$path_end data_arrival_time]
        }
        if {$worst eq ""
            || ($figure eq "slack" && $value < $worst)
            || ($figure eq "arrival" && $delay eq "max" && $value > $worst)
            || ($figure eq "arrival" && $delay eq "min" && $value < $worst)} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.4f [expr {$worst * 1e9}]
}

set scenes {}
if {$side eq "netlist"} {
    foreach lib $libraries {
        read_liberty $lib
    }
    read_verilog $views/pfb.v
    link_design pfb
    set spef $views/pfb_$corner.spef
    read_spef -name $spef $spef
    foreach mode {func shift} {
        foreach condition {sdc edge} {
            foreach scene [list ${mode}_$condition ${mode}_${condition}_nominal] derated {1 0} {
                set_mode $scene
                boundary $mode $condition $derated
                lappend scenes $scene
            }
        }
    }
    # Scenes only once every mode has its constraints: set_mode switches
    # to a new mode only while no scene is defined
    foreach scene $scenes {
        define_scene $scene -mode $scene -liberty $libraries -spef $spef
    }
} elseif {$side eq "model"} {
    # One mode a session: the two models hold the same cell, and the timer
    # takes a second library's cell for another corner's
    set modes $::env(MODELS_MODE)
    read_liberty $model_file($modes)
    set library [get_name [lindex [get_libs *] end]]
    set buses {}
    set scalars {}
    foreach pin [get_lib_pins $library/pfb/*] {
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
    set wrapper [file rootname $out]_top.v
    set file [open $wrapper w]
    puts $file "module pfb_top ([join [concat [dict keys $buses] [dict keys $scalars]] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  pfb u_pfb ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    foreach lib $libraries {
        read_liberty $lib
    }
    read_verilog $wrapper
    link_design pfb_top
    file delete $wrapper
    foreach condition {sdc edge} {
        foreach scene [list ${modes}_$condition ${modes}_${condition}_nominal] derated {1 0} {
            set_mode $scene
            boundary $modes $condition $derated
            lappend scenes $scene
        }
    }
    foreach scene $scenes {
        define_scene $scene -mode $scene -liberty [list $model_file($modes) {*}$libraries]
    }
} else {
    error "models: unknown side $side"
}

set file [open $out w]
puts $file "# $side, $corner corner: scene kind port value (ns); port figures under the derates, insertion delays without"
foreach scene $scenes {
    if {[string match *_nominal $scene]} {
        continue
    }
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in {clk cfg_clk}} {
            continue
        }
        foreach delay {max min} kind {setup hold} {
            set ends [find_timing_paths -from $port -path_delay $delay -scenes $scene -group_path_count 1 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
            puts $file "$scene $kind $name [worst $ends slack $delay]"
        }
    }
    foreach port [all_outputs] {
        set name [get_name $port]
        foreach delay {max min} kind {late early} {
            set ends [find_timing_paths -to $port -path_delay $delay -scenes $scene -group_path_count 1 \
                -endpoint_path_count 1]
            puts $file "$scene $kind $name [worst $ends arrival $delay]"
        }
    }
    # Insertion delay, without derates: the earliest and latest rising clock
    # at the block's clock pins, the model's clock tree arcs included
    with_output_to_variable text [list report_clock_latency -include_internal_latency -scenes ${scene}_nominal \
        -digits 4]
    foreach clock {clk cfg_clk} {
        # The first latency line after the clock's rising header
        set state none
        foreach line [split $text \n] {
            if {$line eq "Clock $clock"} {
                set state clock
            } elseif {$state eq "clock" && [string trim $line] eq "rise -> rise"} {
                set state rise
            } elseif {$state eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
                set state found
                break
            } elseif {$state eq "clock" || ($state eq "rise" && [string match "Clock *" $line])} {
                break
            }
        }
        if {$state ne "found"} {
            error "models: no rising latency of $clock in $scene:\n$text"
        }
        puts $file "$scene insertion_early $clock $early"
        puts $file "$scene insertion_late $clock $late"
    }
    flush $file
}
close $file
puts "models: $side $corner written to $out"
