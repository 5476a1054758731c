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

# No frozen table: the ECO changes only the partition's inside, and the top's
# layout above is the 1.0 final DEF itself, which the sign-off command will
# not compare with itself. make signoff holds that DEF to the release run's
# hash before this run.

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
