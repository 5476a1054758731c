# Top-level sign-off of release 1.1

include = ["signoff/gcu.limits.toml", "signoff/gcu_power.toml", "signoff/gcu_common.toml"]
design = "design_eco.json"

# The top's netlist and layout are those of release 1.0. Its GDS is merged
# again with the partition's ECO layout.
[files]
synth = "build/gcu/synth/gcu.v"
def = "build/gcu/final/gcu.def"
gds = "build/gcu_eco/final/gcu.gds"

# Channel partition after its ECO
[[macro]]
name = "gcu_chan"
lef = "build/gcu_chan_eco/views/gcu_chan.lef"
gds = "build/gcu_chan_eco/final/gcu_chan.gds"
lib = { slow = "build/gcu_chan_eco/views/gcu_chan_SS.lib", typical = "build/gcu_chan_eco/views/gcu_chan_TT.lib", fast = "build/gcu_chan_eco/views/gcu_chan_FF.lib" }
report = "build/signoff/gcu_chan_eco/report.json"

# Nothing of the top's own layout changes
[frozen]
start = "build/gcu/final/gcu.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO of release 1.1 changes only the partition's inside; the top keeps its 1.0 netlist and layout, and takes the partition's new views and GDS"

# Sustained rates at the longest round trip of unit stride, in the bench run
# at 37 cycles
[[goal]]
figure = "bench_long_unit_stride_epc"
min = 8.0

[[goal]]
figure = "bench_long_merged_stride_epc"
min = 8.0

[[goal]]
figure = "bench_long_scattered_epc"
min = 4.0
