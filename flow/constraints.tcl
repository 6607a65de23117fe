# Constraints, wire values and cell choice for the layout steps

read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
source flow/via_resistance.tcl
set_dont_use $::env(DONT_USE_CELLS)
