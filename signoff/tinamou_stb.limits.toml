kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "updates_per_cycle_at_nine_operators"
value = "bench_updates_per_cycle * 9 / bench_deriv_ops"
min = 2.0

[[goal]]
figure = "bench_deriv_ops"
min = 3
max = 9

[[goal]]
figure = "die_area_um2"
max = 222361
