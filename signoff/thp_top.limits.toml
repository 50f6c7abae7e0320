# Redbud-THP top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "jtag_t*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ifft_*"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeregfile_128x64 = 2.2
macro_mw.fakeram7_256x32 = 1.5

[[goal]]
figure = "bench_symbol_cycles"
max = 30

# Outline from 54% starting utilization in the slices, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 85100
