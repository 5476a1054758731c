# Channel partition sign-off, release 1.2

include = ["signoff/gcu_chan.limits.toml"]
design = "designs/gcu_chan_1_2.json"

# The patched sources built anew
[files]
synth = "build/gcu_chan_1_2/synth/gcu_chan.v"
def = "build/gcu_chan_1_2/final/gcu_chan.def"
gds = "build/gcu_chan_1_2/final/gcu_chan.gds"

# Outline and pins of release 1.0
[frozen]
start = "build/gcu_chan/final/gcu_chan.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 is built anew inside the outline and on the pins of the signed-off 1.0 layout, so that the top's pins, channels and power grid stay as they are"


# Modes
[[mode]]
name = "func"
sdc = ["constraints/release_1_2/gcu_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_2/gcu_chan_shift.sdc"]

# Register files, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]

# The return lanes of the partition alone, under an arbiter that grants a
# presentation only in its pair's turn (Channel partition, section Return
# lanes)
[[extra_bench]]
top = "gcu_chan_ret_tb"
files = ["build/src_1_2/tb/gcu_chan_ret_tb.sv"]
plusargs = ["+test=return_lane"]

# A lone element among a stream of another pair, under an arbiter that
# refuses the lone element's pair out of its turn and grants every other
# presentation (Channel partition, section Return lanes)
[[extra_bench]]
top = "gcu_chan_ret_stream_tb"
files = ["build/src_1_2/tb/gcu_chan_ret_stream_tb.sv"]
plusargs = ["+test=return_lane_stream"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Port budgets of the partition: the first cut of release 1.0, with the
# boundary minimums of release 1.2 on the ports between the partition and
# the top ("Port budgets" in the specification). Ports that face the outside
# keep a minimum of 0.
[[timing.port]]
name = "arr_valid*"
input_ns = [0.030, 0.45]

[[timing.port]]
name = "arr_addr*"
input_ns = [0.023, 0.45]

[[timing.port]]
name = "arr_slot*"
input_ns = [0.028, 0.45]

[[timing.port]]
name = "arr_end*"
input_ns = [0.029, 0.45]

[[timing.port]]
name = "ret_grant*"
input_ns = [0.025, 0.45]

[[timing.port]]
name = "ret_pri*"
input_ns = [0.041, 0.45]

[[timing.port]]
name = "cfg_*"
input_ns = [0.115, 0.45]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.046, 0.45]

[[timing.port]]
name = "ret_valid*"
output_ns = [0.039, 0.70]

[[timing.port]]
name = "ret_slot*"
output_ns = [0.020, 0.70]

[[timing.port]]
name = "ret_data*"
output_ns = [0.023, 0.70]

[[timing.port]]
name = "arr_credit*"
output_ns = [0.003, 0.45]

[[timing.port]]
name = "evt_*"
output_ns = [0.078, 0.45]

[[timing.port]]
name = "req_ready"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "rsp_valid"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "rsp_id*"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "rsp_data*"
input_ns = [0.0, 0.53]

[[timing.port]]
name = "req_valid"
output_ns = [0.0, 0.59]

[[timing.port]]
name = "req_addr*"
output_ns = [0.0, 0.59]

[[timing.port]]
name = "req_mask*"
output_ns = [0.0, 0.59]

[[timing.port]]
name = "req_id*"
output_ns = [0.0, 0.59]

[[timing.port]]
name = "rsp_credit"
output_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Structure
[[allow]]
what = "constant_output"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "a request names a 64-byte block, so bits 5:0 of its address are zero by the interface"

# Goals of release 1.2: setup slack at SS, power and cell area against
# release 1.1's sign-off figures (+64.7 ps, 32.90 mW, 6,259.6 um2), and the
# rates of release 1.1 at the longest round trip of unit stride
[[goal]]
figure = "setup_slack_ns"
min = 0.0647

[[goal]]
figure = "power_mw"
max = 32.89

[[goal]]
figure = "cell_area_um2"
max = 6259.5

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
