# Channel partition sign-off

include = ["signoff/gcu_chan.limits.toml", "signoff/gcu_chan_common.toml"]
design = "designs/gcu_chan.json"

[files]
synth = "build/gcu_chan/synth/gcu_chan.v"
def = "build/gcu_chan/final/gcu_chan.def"
gds = "build/gcu_chan/final/gcu_chan.gds"
