# ----------------------------------------------------------------------
# chroma_sampler_2lane_1200.limits.toml  two-lane 1.2 GHz grade
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 70000

# static IR drop per rail
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, added to the Liberty figures: the
# specification's 1.5 and 1.0 mW at 1.05 GHz, scaled to 1.2 GHz and rounded up
[power]
macro_mw = { fakeram_256x64 = 1.72, fakeram7_256x32 = 1.15 }

# clocks by mode: clk_core at 1.2 GHz in the functional mode; clk_fill,
# scan shift, uncertainties and port budgets as at 1.05 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fill"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fill"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by interface
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained cosited 8K rate and latency
[[goal]]
figure = "bench_gpixels_per_s"
min = 2.03

[[goal]]
figure = "bench_latency_cycles"
max = 16


# outline of the derivative, 213.84 x 106.92 um at 46 % starting utilization,
# the same silicon in both grades
[[goal]]
figure = "die_area_um2"
min = 22700
max = 22900
