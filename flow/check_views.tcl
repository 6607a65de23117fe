# Timing views and parasitics against the final netlist

set views $::env(VIEWS_DIR)
set failures {}

define_corners slow fast
foreach corner {slow fast} {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${upper}_LIB)
    foreach lib $::env(SRAM_${upper}_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $views/pfb.v
link_design pfb

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "views: pfb.v has [dict size $ports] ports"

foreach corner {slow fast} {
    # Liberty
    # Read after linking, so that the netlist's module is not taken for the cell
    set library pfb_$corner
    read_liberty -corner $corner $views/$library.lib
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

    # Parasitics
    set spef $views/pfb_$corner.spef
    set file [open $spef]
    set unit ""
    while {[gets $file line] >= 0 && $unit eq ""} {
        regexp {^\*C_UNIT (\S+) PF} $line -> unit
    }
    close $file
    read_spef -name pfb_$corner -corner $corner $spef
    with_output_to_variable text [list report_parasitic_annotation -name pfb_$corner]
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "views: no annotation report for $spef"
    }
    if {$missing || $partial} {
        lappend failures "pfb_$corner.spef leaves $missing drivers unannotated and $partial in part"
    }
    puts "views: pfb_$corner.spef read, capacitance unit $unit pF, $missing drivers unannotated, $partial in part"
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

foreach failure $failures {
    puts "views: $failure"
}
if {[llength $failures]} {
    error "views: [llength $failures] failures"
}
