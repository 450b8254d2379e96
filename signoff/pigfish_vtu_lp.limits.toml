kind = "block"
kit = "asap7"
cells = 160000

# The block's share of the 3% drop: the chip keeps the 1.35% that the released
# part leaves it, so that it can take any part.
[limits]
ir_drop_pct = 1.65

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_128x64 = 3.0
fakeram7_64x256 = 5.0

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["req_*", "xlat_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ctx_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "hit_pages_per_lane_kcycle"
value = "bench_hit_pages_per_kcycle / bench_lanes"
min = 950

[[goal]]
figure = "bench_first_page_cycles"
max = 6

[[goal]]
figure = "bench_credit_loop_cycles"
max = 1

# The low-power part takes the compact outline: the load-store queue's notch of
# 120.096 um x 84.24 um, and 10% of the released part's 50,254.1 um2 given back.
[[goal]]
figure = "die_area_um2"
max = 45228

# The top's flat run reads hold inside the block up to 6 ps worse.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Power on the workload run, with the macro power above: 8% below the released
# part's 190.8 mW.
[[goal]]
figure = "power_mw"
max = 175
