# Top-level sign-off

include = ["signoff/gcu.limits.toml", "signoff/gcu_power.toml", "signoff/gcu_common.toml"]
design = "design.json"

[files]
synth = "build/gcu/synth/gcu.v"
def = "build/gcu/final/gcu.def"
gds = "build/gcu/final/gcu.gds"

# Channel partition, hardened
[[macro]]
name = "gcu_chan"
lef = "build/gcu_chan/views/gcu_chan.lef"
gds = "build/gcu_chan/final/gcu_chan.gds"
lib = { slow = "build/gcu_chan/views/gcu_chan_SS.lib", typical = "build/gcu_chan/views/gcu_chan_TT.lib", fast = "build/gcu_chan/views/gcu_chan_FF.lib" }
report = "build/signoff/gcu_chan/report.json"
