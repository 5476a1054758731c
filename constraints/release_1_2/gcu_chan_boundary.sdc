# Channel partition boundary minimums, release 1.2

# Each minimum is the earliest arrival that the top gives the group in the
# flat timing at FF, over the four copies, both modes and the layouts of
# release 1.1 and of the first build of release 1.2, less 15 ps. It counts
# from the mean clock arrival as the other budgets do. The partition's
# timing views carry the hold that each pin still needs, the top's repair
# meets it, and flat hold through both levels proves the pair. Ports that
# face the outside keep a minimum of 0.

# Arrivals from the steering buffers, earliest 38.9 ps on arr_addr
set_input_delay {*}$outside -min 30 [get_ports arr_valid*]
set_input_delay {*}$outside -min 23 [get_ports arr_addr*]
set_input_delay {*}$outside -min 28 [get_ports arr_slot*]
set_input_delay {*}$outside -min 29 [get_ports arr_end*]

# Grants and priority from the reorder-bank arbiter, earliest 40.5 ps
set_input_delay {*}$outside -min 25 [get_ports ret_grant*]
set_input_delay {*}$outside -min 41 [get_ports ret_pri*]

# Configuration from the ring node, and reset from the reset tree, earliest
# 61.5 ps
set_input_delay {*}$outside -min 115 [get_ports cfg_*]
set_input_delay {*}$outside -min 46 [get_ports core_rst_n]

# Returns to the arbiter and crossbar. The top captures them no earlier
# than the figure less 8 ps of uncertainty, so the minimum output delay is
# that figure less 15 ps.
set_output_delay {*}$outside -min 39 [get_ports ret_valid*]
set_output_delay {*}$outside -min 20 [get_ports ret_slot*]
set_output_delay {*}$outside -min 23 [get_ports ret_data*]

# Credits and events to registers of the top
set_output_delay {*}$outside -min 3 [get_ports arr_credit*]
set_output_delay {*}$outside -min 78 [get_ports evt_*]
