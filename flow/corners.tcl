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
