======================================
Run 003: first placement at full size
======================================

``make place`` on commit 30cc955: synthesis, the L-shaped floorplan (die
2807.04 x 2158.38 um with a 982.56 x 861.84 um notch), macros and pins by
script, power grid, 20,735 flops swapped to scan, eight chains stitched by
location after global placement, and detailed placement, all at the slow
corner with 5% derates and 200 ps uncertainty.

Result: setup WNS -0.911 ns, TNS -15.48 ns. The limit for this stage is
-0.34 ns (5% of the period). The accumulate loops of the four lanes pass
with 0.94, 0.80, 0.63 and 0.75 ns of slack.

=========================================  ========  ========================================
endpoint                                   slack     cause
=========================================  ========  ========================================
``g_lane[3].u_cov.dout[*]``                -0.911    SRAM clock-to-output of 5.3 to 5.6 ns
                                                     into the read-data register of bank 3
``u_result.out_select``                    -0.909    result port read-out control
``u_result.rdp_addr[*]``                   -0.433    result port read address
``u_model.operand_b[17]``                  -0.410    model unit operand select
``u_sequencer.unaided_add[*]``             -0.357    status counter increment
``g_lane[*].u_lane.a_q, b_q, c_q``         -0.294    slice read multiplexers (62 words)
``u_cn0.g_lane[*].noise_q[0]``             -0.222    noise word select
``u_intake.aid_ready``                     -0.270    ready from the queue state
=========================================  ========  ========================================

An earlier snapshot of the RTL had met timing (WNS +0.002 ns) after the
read-data registers were fenced in a strip at each macro's pin edge; the
later RTL brought the paths above.
