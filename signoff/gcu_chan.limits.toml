# Channel partition limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 20,000-cell estimate
cells = 40000

[timing]
max_delay_ns = 1.25

# Functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Scan shift clock on the core_clk pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Partition share of the 3% drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# Outline at RTL freeze: 54% utilization at about 2:1
[[goal]]
figure = "die_area_um2"
max = 14500
