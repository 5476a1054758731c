# Channel partition port budgets

# Drivers and loads. The timing views for the top are written without the
# drivers, which the view would otherwise count into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays get twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Arrivals, grants, configuration and reset from the top
set top_inputs [get_ports {arr_valid* arr_addr* arr_slot* arr_end* ret_grant* ret_pri* cfg_* core_rst_n}]
set_input_delay {*}$outside -max 450 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# Returns to the reorder-bank arbiter
set returns [get_ports {ret_valid* ret_slot* ret_data*}]
set_output_delay {*}$outside -max 700 $returns
set_output_delay {*}$outside -min 0 $returns

# Credits and events to registers of the top
set top_outputs [get_ports {arr_credit* evt_*}]
set_output_delay {*}$outside -max 450 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Memory channel, through 30 ps of port buffers at the top
set channel_inputs [get_ports {req_ready rsp_valid rsp_id* rsp_data*}]
set_input_delay {*}$outside -max 530 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set channel_outputs [get_ports {req_valid req_addr* req_mask* req_id* rsp_credit}]
set_output_delay {*}$outside -max 590 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
