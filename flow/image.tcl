# Picture of the placed layout, read from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
