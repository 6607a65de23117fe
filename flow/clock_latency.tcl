# Clock arrivals at pins and the SRAMs' channel registers

# Rising-edge clock arrival at a pin, midway between early and late, as
# sign-off takes it
proc clock_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock_latency: no clock arrives at [get_full_name $pin]: $text"
    }
    expr {($early + $late) / 2.0}
}

proc mean_latency {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_latency $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# Clock pins of the registers that drive a macro's inputs or capture its
# read data
proc channel_clock_pins {inst} {
    set name [$inst getName]
    set pins [dict create]
    set reads [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]
    set inputs [get_pins "$name/A_DIN* $name/A_ADDR* $name/A_BM* $name/A_WEN $name/A_REN $name/A_MEN"]
    set writes [get_fanin -to $inputs -startpoints_only]
    foreach pin [concat $reads $writes] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == true"] {
                dict set pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    dict values $pins
}
