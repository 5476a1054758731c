# Top-level sign-off, release 1.2

include = ["signoff/gcu.limits.toml", "signoff/gcu_power.toml"]
design = "designs/gcu_1_2.json"

# The constraint audit walks each of the top's 3,400 ports through the timer
# on one thread, and ran past its 60-minute time-out at the default patience
# in the release 1.1 run of the sign-off command's version 1.6, having done
# four fifths of the ports. Release 1.2 keeps that patience.
patience = 6

# The top built anew on the partition of release 1.2
[files]
synth = "build/gcu_1_2/synth/gcu.v"
def = "build/gcu_1_2/final/gcu.def"
gds = "build/gcu_1_2/final/gcu.gds"

# Outline and pins of release 1.0
[frozen]
start = "build/gcu/final/gcu.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 is built anew inside the outline and on the pins of the signed-off 1.0 layout, so that the neighbours' wiring to the block stays as it is"

# Channel partition of release 1.2, hardened
[[macro]]
name = "gcu_chan"
lef = "build/gcu_chan_1_2/views/gcu_chan.lef"
gds = "build/gcu_chan_1_2/final/gcu_chan.gds"
lib = { slow = "build/gcu_chan_1_2/views/gcu_chan_SS.lib", typical = "build/gcu_chan_1_2/views/gcu_chan_TT.lib", fast = "build/gcu_chan_1_2/views/gcu_chan_FF.lib" }
report = "build/signoff/gcu_chan_1_2/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/release_1_2/gcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_2/gcu_shift.sdc"]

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
what = "unread_input"
names = [
    "idx_data[48]", "idx_data[49]", "idx_data[50]", "idx_data[51]",
    "idx_data[52]", "idx_data[53]", "idx_data[54]", "idx_data[55]",
    "idx_data[56]", "idx_data[57]", "idx_data[58]", "idx_data[59]",
    "idx_data[60]", "idx_data[61]", "idx_data[62]", "idx_data[63]",
    "idx_data[112]", "idx_data[113]", "idx_data[114]", "idx_data[115]",
    "idx_data[116]", "idx_data[117]", "idx_data[118]", "idx_data[119]",
    "idx_data[120]", "idx_data[121]", "idx_data[122]", "idx_data[123]",
    "idx_data[124]", "idx_data[125]", "idx_data[126]", "idx_data[127]",
    "idx_data[176]", "idx_data[177]", "idx_data[178]", "idx_data[179]",
    "idx_data[180]", "idx_data[181]", "idx_data[182]", "idx_data[183]",
    "idx_data[184]", "idx_data[185]", "idx_data[186]", "idx_data[187]",
    "idx_data[188]", "idx_data[189]", "idx_data[190]", "idx_data[191]",
    "idx_data[240]", "idx_data[241]", "idx_data[242]", "idx_data[243]",
    "idx_data[244]", "idx_data[245]", "idx_data[246]", "idx_data[247]",
    "idx_data[248]", "idx_data[249]", "idx_data[250]", "idx_data[251]",
    "idx_data[252]", "idx_data[253]", "idx_data[254]", "idx_data[255]",
    "idx_data[304]", "idx_data[305]", "idx_data[306]", "idx_data[307]",
    "idx_data[308]", "idx_data[309]", "idx_data[310]", "idx_data[311]",
    "idx_data[312]", "idx_data[313]", "idx_data[314]", "idx_data[315]",
    "idx_data[316]", "idx_data[317]", "idx_data[318]", "idx_data[319]",
    "idx_data[368]", "idx_data[369]", "idx_data[370]", "idx_data[371]",
    "idx_data[372]", "idx_data[373]", "idx_data[374]", "idx_data[375]",
    "idx_data[376]", "idx_data[377]", "idx_data[378]", "idx_data[379]",
    "idx_data[380]", "idx_data[381]", "idx_data[382]", "idx_data[383]",
    "idx_data[432]", "idx_data[433]", "idx_data[434]", "idx_data[435]",
    "idx_data[436]", "idx_data[437]", "idx_data[438]", "idx_data[439]",
    "idx_data[440]", "idx_data[441]", "idx_data[442]", "idx_data[443]",
    "idx_data[444]", "idx_data[445]", "idx_data[446]", "idx_data[447]",
    "idx_data[496]", "idx_data[497]", "idx_data[498]", "idx_data[499]",
    "idx_data[500]", "idx_data[501]", "idx_data[502]", "idx_data[503]",
    "idx_data[504]", "idx_data[505]", "idx_data[506]", "idx_data[507]",
    "idx_data[508]", "idx_data[509]", "idx_data[510]", "idx_data[511]"
]
reason = "element addresses are taken modulo 2^48, so bits 63:48 of each 64-bit index never reach an address"

[[allow]]
what = "unread_input"
names = [
    "op_data[0]", "op_data[1]", "op_data[2]", "op_data[48]", "op_data[49]",
    "op_data[50]", "op_data[91]", "op_data[92]", "op_data[93]",
    "op_data[94]", "op_data[95]"
]
reason = "op_data bits 2:0 of the base and of the stride are ignored because elements are aligned, and bits 95:91 are reserved"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_toggle", "u_ring.snap_toggle", "u_ring_core.cfg_ack", "u_ring_core.snap_ack"]
reason = "request and acknowledge toggles of the configuration and snapshot handshakes between ring_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_sync_reset.meta"]
reason = "the ring reset input is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_sync.meta"]
reason = "the core reset input is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_reset", "u_ring.ring_reset"]
reason = "each domain learns through a synchronizer that the other is in reset, so that a handshake waits and the configuration is sent again"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_data"]
to = ["u_ring_core.cfg_merge_off", "u_ring_core.cfg_reach"]
reason = "the configuration is held in the ring domain from the request toggle until the acknowledge, and the core domain loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.snapshot"]
to = ["u_ring.read_value"]
reason = "the core domain writes the snapshot only while its synchronized request toggle differs from its acknowledge and neither domain is in reset, and no reset clears it; the ring reads it only while its synchronized acknowledge equals its request toggle, its synchronized core reset is low and a snapshot has been launched since the last reset of either domain, so each write lands at least two ring_clk edges before the first read that can see it"

# Goals of release 1.2: setup slack at SS, power and cell area against
# release 1.1's sign-off figures (+111.4 ps, 191.52 mW, 8,506.7 um2), and the rates of
# release 1.1 at the longest round trip of unit stride
[[goal]]
figure = "setup_slack_ns"
min = 0.1114

[[goal]]
figure = "power_mw"
max = 191.5

[[goal]]
figure = "cell_area_um2"
max = 8506.6

[[goal]]
figure = "bench_long_unit_stride_epc"
min = 8.0

[[goal]]
figure = "bench_long_merged_stride_epc"
min = 8.0

[[goal]]
figure = "bench_long_scattered_epc"
min = 4.0

# Power on the workload of release 1.1, every stream in one phase of the
# bank-pair rotation, the workload that the power goal was measured on. The
# four-phase runs serve the rate goals.
[power]
workload = "+test=workload +phases=1"
