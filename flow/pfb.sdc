# PFB constraints, modes func (default) and shift

if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pfb.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
    create_clock -name clk -period 6.788 [get_ports clk]
    create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
} else {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
}
set_clock_uncertainty -setup 0.2 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# Mode pins
# Scan is off in functional mode, so the scan multiplexers and the reset
# synchronizer bypass are held at their functional inputs.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # In shift test_mode takes the reset synchronizers out of the reset path
    # and is static. scan_en is left free: the tester switches it between
    # shift and capture at the 25 MHz shift clock, so its tree to every scan
    # flop's scan enable and every clock gate's test enable is timed against
    # the 40 ns clocks within the mode's port budget, and so is every
    # functional path that a capture cycle takes.
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Crossings between clk and cfg_clk
if {$mode eq "func"} {
    # The two clocks are asynchronous. Every path between them either enters a
    # pfb_sync stage or carries the held configuration or status set, which the
    # four-phase handshake keeps stable for several cycles of both clocks, so a
    # bound of one compute period with no hold check is sufficient.
    set_max_delay 6.788 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_max_delay 6.788 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
}
# In shift the tester drives both clock ports from one 25 MHz source in
# phase, so paths between them, the lockup latch's among them, are timed
# as within one clock.
if {$mode eq "shift"} {
    # While the chains shift every flop loads its scan input, and the only
    # scan link between the clocks runs from clk to cfg_clk through the
    # lockup latch (chain 7). A capture cycle pulses one of the two clocks
    # alone (integration notes, "Timing the scan ports"), so a functional
    # path from cfg_clk into clk is never captured on the edge that launched
    # it: cfg_clk reaches its registers about 1.4 ns ahead of clk's at the
    # slow corner, and on one edge such paths would miss hold. The paths from
    # clk into cfg_clk meet hold on one edge and stay timed.
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
}

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_cfg_clk [at_mean_arrival cfg_clk]

if {$mode eq "func"} {
    # Measurement port
    set ports [get_ports {meas_valid meas_data[*]}]
    set_input_delay {*}$on_clk -max 2.7 $ports
    set_input_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports meas_ready]
    set_output_delay {*}$on_clk -max 2.7 $ports
    set_output_delay {*}$on_clk -min 0.0 $ports

    # Aiding port
    set ports [get_ports {aid_valid aid_data[*]}]
    set_input_delay {*}$on_clk -max 3.4 $ports
    set_input_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports aid_ready]
    set_output_delay {*}$on_clk -max 3.4 $ports
    set_output_delay {*}$on_clk -min 0.0 $ports

    # Result port
    set ports [get_ports res_ready]
    set_input_delay {*}$on_clk -max 3.4 $ports
    set_input_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports {res_valid res_last res_data[*]}]
    set_output_delay {*}$on_clk -max 3.4 $ports
    set_output_delay {*}$on_clk -min 0.0 $ports

    # Register port
    set ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_input_delay {*}$on_cfg_clk -max 9.0 $ports
    set_input_delay {*}$on_cfg_clk -min 0.0 $ports
    set ports [get_ports {reg_ack reg_rdata[*]}]
    set_output_delay {*}$on_cfg_clk -max 9.0 $ports
    set_output_delay {*}$on_cfg_clk -min 0.0 $ports

    # SRAM BIST port
    set ports [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
    set_input_delay {*}$on_clk -max 3.4 $ports
    set_input_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports {bist_dout[*]}]
    set_output_delay {*}$on_clk -max 3.4 $ports
    set_output_delay {*}$on_clk -min 0.0 $ports

    # Test ports
    # The last chain ends on the register file's flops, so scan_out[7]
    # belongs to cfg_clk as in shift.
    set ports [get_ports {test_mode scan_en scan_in[*]}]
    set_input_delay {*}$on_clk -max 3.4 $ports
    set_input_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]}}]
    set_output_delay {*}$on_clk -max 3.4 $ports
    set_output_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports {scan_out[7]}]
    set_output_delay {*}$on_cfg_clk -max 3.4 $ports
    set_output_delay {*}$on_cfg_clk -min 0.0 $ports
} else {
    # Ports on clk
    set ports [get_ports {meas_valid meas_data[*] aid_valid aid_data[*] res_ready bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*] test_mode scan_en scan_in[*]}]
    set_input_delay {*}$on_clk -max 10.0 $ports
    set_input_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports {meas_ready aid_ready res_valid res_last res_data[*] bist_dout[*] {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]}}]
    set_output_delay {*}$on_clk -max 10.0 $ports
    set_output_delay {*}$on_clk -min 0.0 $ports

    # Ports on cfg_clk
    # The register file's chain starts with clk flops, crosses once through a
    # lockup latch and ends on cfg_clk, so scan_in[7] belongs to clk and
    # scan_out[7] to cfg_clk.
    set ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
    set_input_delay {*}$on_cfg_clk -max 10.0 $ports
    set_input_delay {*}$on_cfg_clk -min 0.0 $ports
    set ports [get_ports {reg_ack reg_rdata[*] {scan_out[7]}}]
    set_output_delay {*}$on_cfg_clk -max 10.0 $ports
    set_output_delay {*}$on_cfg_clk -min 0.0 $ports
}

# Resets
if {$mode eq "func"} {
    # rst_n and cfg_rst_n are asserted asynchronously and released through
    # pfb_reset_sync. They arrive at no defined time against either clock, so
    # they get a bound on their wire and buffer delay in place of a budget,
    # and no hold check. The zero delays only tie each reset to its own clock
    # for the timer, without the tree's latency, which the bound ignores.
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
    set ports [get_ports {rst_n cfg_rst_n}]
    set_max_delay 6.788 -ignore_clock_latency -from $ports
    set_false_path -hold -from $ports
} else {
    # In shift, test_mode takes the synchronizers out of the reset path, and
    # the tester changes each reset only between shift sequences, in step
    # with the clocks. The resets are then inputs of their clocks, with the
    # port budget of the shift mode, and their recovery and removal are timed
    # against the 40 ns clocks.
    set ports [get_ports rst_n]
    set_input_delay {*}$on_clk -max 10.0 $ports
    set_input_delay {*}$on_clk -min 0.0 $ports
    set ports [get_ports cfg_rst_n]
    set_input_delay {*}$on_cfg_clk -max 10.0 $ports
    set_input_delay {*}$on_cfg_clk -min 0.0 $ports
}
