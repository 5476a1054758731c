# GCU scan shift mode

# Clocks
# The chip applies one scan clock at both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk}]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Shift mode holds scan_en high, so that every scan flop takes its scan
# input and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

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
set scan [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]
set_input_delay {*}$scan -max 5000 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]

# Functional ports
# Every port keeps a delay while shifting, half a scan period each way.
set functional_in [get_ports {op_valid op_data* idx_valid idx_data* ch*_req_ready ch*_rsp_valid ch*_rsp_id* ch*_rsp_data* ring_in_*}]
set functional_out [get_ports {op_ready idx_ready wb_* ch*_req_valid ch*_req_addr* ch*_req_mask* ch*_req_id* ch*_rsp_credit ring_out_*}]
set_input_delay {*}$scan -max 5000 $functional_in
set_input_delay {*}$scan -min 0 $functional_in
set_output_delay {*}$scan -max 5000 $functional_out
set_output_delay {*}$scan -min 0 $functional_out

# Resets
# Both resets are asynchronous and enter a two-flop synchronizer. The input
# delay only anchors the path: the maximum delay of one core_clk period
# bounds it as in functional mode, and hold is not checked because the
# synchronizer takes any arrival time.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
