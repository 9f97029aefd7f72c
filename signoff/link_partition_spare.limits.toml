# SPARE BASE: release 1.2's function at the released clocks, with spare
# cells and the PHY window timed from the clock at the pin.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.7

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

# PHY
# The PHY launches rx_data with rx_clk at its own pins.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.15, 1.0]
against = "pin"

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.0

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 7264
