# Top-level limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 17,000-cell estimate of the top's own logic
cells = 34000

[timing]
max_delay_ns = 1.25

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Scan shift clock on the core_clk and ring_clk pins
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Memory-fabric channels
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.56]

# Vector register file
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "wb_*"
modes = ["func"]
output_ns = [0.0, 0.68]

# Register ring, half a ring_clk period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan chains, half a scan_clk period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Top share of the 3% drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis. The 128x64 register files stand
# inside the partitions, whose own runs give their power.
[power]
macro_mw.fakeregfile_64x64 = 1.2

# Sustained throughput from the workload run
[[goal]]
figure = "bench_unit_stride_epc"
min = 8.0

[[goal]]
figure = "bench_merged_stride_epc"
min = 8.0

[[goal]]
figure = "bench_scattered_epc"
min = 4.0

# Outline at RTL freeze: about 2:1, the partitions in a row with 12 um
# channels, and the top's band
[[goal]]
figure = "die_area_um2"
max = 110000
