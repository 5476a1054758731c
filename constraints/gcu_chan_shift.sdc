# Channel partition, scan shift mode

# Scan clock, applied at the core_clk pin
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# Functional ports keep their budgets on the scan clock
set port_clock scan_clk
source [file join [file dirname [info script]] gcu_chan_ports.sdc]

# Scan ports, half a scan clock period
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
