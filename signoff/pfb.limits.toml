kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.788

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.788
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "aid_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_dump_to_result_cycles"
max = 14700

[[goal]]
figure = "bench_channels_served"
min = 128

# Frozen outline: bounding box of the L at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6010000
