# Channel partition sign-off settings of every release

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

# Port budgets of the partition, in its first cut from "Budgets across the
# hierarchy" in the specification: top-facing inputs arrive 450 ps after the
# clock, returns leave 700 ps for the top's arbiter and crossbar, and channel
# ports carry the top's budgets plus 30 ps of top buffering.
[[timing.port]]
name = "arr_valid*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "arr_addr*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "arr_slot*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "arr_end*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_grant*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_pri*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_valid*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "ret_slot*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "ret_data*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "arr_credit*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.45]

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
