# Top-level sign-off

include = ["signoff/gcu.limits.toml", "signoff/gcu_power.toml"]
design = "design.json"

[files]
synth = "build/gcu/synth/gcu.v"
def = "build/gcu/final/gcu.def"
gds = "build/gcu/final/gcu.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcu_shift.sdc"]

# Budgets the locked limits leave open. The scan ports are held in the
# functional mode, and every functional port in shift, so that no endpoint is
# left unconstrained in either mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Channel partition, hardened
[[macro]]
name = "gcu_chan"
lef = "build/gcu_chan/views/gcu_chan.lef"
gds = "build/gcu_chan/final/gcu_chan.gds"
lib = { slow = "build/gcu_chan/views/gcu_chan_SS.lib", typical = "build/gcu_chan/views/gcu_chan_TT.lib", fast = "build/gcu_chan/views/gcu_chan_FF.lib" }
report = "build/signoff/gcu_chan/report.json"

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

# Structure
[[allow]]
what = "constant_output"
names = ["ch*_req_addr[0]", "ch*_req_addr[1]", "ch*_req_addr[2]", "ch*_req_addr[3]", "ch*_req_addr[4]", "ch*_req_addr[5]"]
reason = "a request names a 64-byte block, so bits 5:0 of its address are zero by the interface"
