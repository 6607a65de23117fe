# Power grid
# Metal1 rails under the rows, Metal5 stripes east to west over the SRAMs and
# TopMetal1 straps north to south, which are the block's supply pins.
# TopMetal2 is left to the chip's top level.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Metal5 runs parallel to the rails, and a Metal5 stripe over the rows cuts
# the rails' via stacks to TopMetal1: the grid step reported those rails as
# left without a connection to the grid (its message is in tools/). The
# rows are therefore fed from TopMetal1 alone, and Metal5 stripes are drawn
# only over the SRAMs.
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) -pitch $::env(GRID_TM1_PITCH) \
    -offset [expr {$::env(GRID_TM1_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run north to south on Metal4: VDD! in the lower
# third, VDDARRAY! above it, VSS! over the full height. A VDD stripe 18 um
# from each end and a VSS stripe in the middle cross all three in either
# orientation, R0 or MX, and leave the rest of Metal5 to signals.
define_pdn_grid -macro -name sram -cells {^RM_IHPSG13_1P_} -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 80.0 -offset 18.0 -spacing 37.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
