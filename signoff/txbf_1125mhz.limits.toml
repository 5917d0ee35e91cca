kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.59

# CLOCKS, 1.125 GHZ GRADE
# core_clk 1.125 GHz and axi_clk 562.5 MHz from the same source. Uncertainty and port budgets stay in ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_tone_rate_mtps"
min = 281.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_report_load_us"
max = 10.0

# OUTLINE, THAT OF RELEASE 1.2
# Die 264.384 x 165.24 um, 1.6:1, so that both grades fit the same place in the SoC.
[[goal]]
figure = "die_area_um2"
min = 43686.0
max = 43688.0
