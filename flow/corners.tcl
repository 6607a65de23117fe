# Kit views at the slow and fast corners

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(STDCELL_FAST_LIB)
foreach lib $::env(SRAM_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Parasitics of each corner
# The kit's extraction rules are nominal. Sign-off times the slow corner
# with RCX_SCALE_SLOW times their capacitance and the fast corner with
# RCX_SCALE_FAST times it, resistance unchanged, so the layout steps scale
# the SPEF's capacitance unit in the same way.
proc write_corner_parasitics {out} {
    set nominal $out/pfb_nominal.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    foreach corner {slow fast} {
        set scale $::env(RCX_SCALE_[string toupper $corner])
        set in [open $nominal]
        set file [open $out/pfb_$corner.spef w]
        while {[gets $in line] >= 0 && ![string match {\*C_UNIT *} $line]} {
            puts $file $line
        }
        if {![regexp {^\*C_UNIT ([0-9.eE+-]+) PF$} $line -> unit]} {
            error "write_corner_parasitics: $nominal has no *C_UNIT line in PF"
        }
        puts $file "*C_UNIT [expr {$unit * $scale}] PF"
        fcopy $in $file
        close $in
        close $file
    }
    file delete $nominal
}

proc read_corner_parasitics {out} {
    foreach corner {slow fast} {
        read_spef -corner $corner $out/pfb_$corner.spef
    }
}
