# Kit views at the slow corner

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
