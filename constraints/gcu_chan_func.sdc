# Channel partition, functional mode

# Core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode, which also holds the clock gates'
# test enables low.
set_case_analysis 0 [get_ports scan_en]

# Functional ports
set port_clock core_clk
source [file join [file dirname [info script]] gcu_chan_ports.sdc]

# Scan ports, like the other top-facing ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
