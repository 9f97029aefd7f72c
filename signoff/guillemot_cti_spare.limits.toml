# SPARE BASE: release 1.2's function at the released clocks, with spare
# cells and the PHY window timed from the clock at the pin.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.3

[timing]
max_delay_ns = 0.891

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# FUNCTIONAL
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.0268]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.495
uncertainty_ns = [0.008, 0.0749]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# PHY
# The PHY launches rx_data with rx_clk at its own pins.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.15, 1.0]
against = "pin"

# RING READ PORT
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.03, 0.491]
output_ns = [-0.03, 0.4]

# AHB-LITE
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.0]

# CROSSING-ZERO STROBE
[[timing.port]]
name = "crossing_zero"
modes = ["func"]
input_ns = [0.05, 0.36]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_event_period_cycles"
max = 168

[[goal]]
figure = "bench_readout_cycles"
max = 112

[[goal]]
figure = "bench_event_latency_cycles"
max = 24

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 79425
