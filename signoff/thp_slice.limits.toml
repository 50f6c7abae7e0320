# Redbud-THP slice partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.0
macro_mw.fakeregfile_64x64 = 1.2

# Outline from 54% starting utilization, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 12970
