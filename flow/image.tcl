# Picture of a layout, read from its DEF; IMAGE_WIRES = 1 shows the signal wires

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
save_image -width $::env(IMAGE_WIDTH) \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
