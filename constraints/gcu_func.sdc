# GCU functional mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds scan_en low, which also keeps the clock gates'
# test enables off.
set_case_analysis 0 [get_ports scan_en]

# Block addresses are 64-byte aligned, so the partitions tie bits 5:0 of
# their request address low and their timing views have no arc to them.
set_case_analysis 0 [get_ports {ch*_req_addr[0] ch*_req_addr[1] ch*_req_addr[2] ch*_req_addr[3] ch*_req_addr[4] ch*_req_addr[5]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The ROB banks have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Vector register file
set register_in [get_ports {op_valid op_data* idx_valid idx_data*}]
set register_out [get_ports {op_ready idx_ready wb_valid wb_mask* wb_data*}]
set_input_delay {*}$core -max 680 $register_in
set_input_delay {*}$core -min 0 $register_in
set_output_delay {*}$core -max 680 $register_out
set_output_delay {*}$core -min 0 $register_out

# Memory channels
set channel_in [get_ports {ch*_req_ready ch*_rsp_valid ch*_rsp_id* ch*_rsp_data*}]
set channel_out [get_ports {ch*_req_valid ch*_req_addr* ch*_req_mask* ch*_req_id* ch*_rsp_credit}]
set_input_delay {*}$core -max 500 $channel_in
set_input_delay {*}$core -min 0 $channel_in
set_output_delay {*}$core -max 560 $channel_out
set_output_delay {*}$core -min 0 $channel_out

# Register ring
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports
# Chains 0 to 18 shift on core_clk and chain 19 on ring_clk. They carry no
# data in this mode and get half a core_clk period against their own clock.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_core_in "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set_input_delay {*}$core -max 625 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 625 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 625 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 625 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# The delay on scan_en counts only where the flow frees the case analysis
# above, so that the enable gets a buffer tree and its paths are timed. It
# switches between slow scan clock edges, so its tree gets the whole period.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Resets
# Both resets are asynchronous and enter a two-flop synchronizer of their own
# domain. The input delay only anchors the path: the maximum delay of one
# core_clk period bounds it, and hold is not checked because the synchronizer
# takes any arrival time.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Clock crossings
# core_clk and ring_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer or is the data of a toggle handshake, which is held
# until the synchronized toggle has been seen. Each path is therefore bounded
# to one core_clk period without clock latency, and hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
