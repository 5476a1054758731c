# Channel partition sign-off

include = "signoff/gcu_chan.limits.toml"
design = "designs/gcu_chan.json"

[files]
synth = "build/gcu_chan/synth/gcu_chan.v"
def = "build/gcu_chan/final/gcu_chan.def"
gds = "build/gcu_chan/final/gcu_chan.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gcu_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_chan_shift.sdc"]

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
