# Channel partition placement

source flow/gcu_chan/setup.tcl
set start [clock seconds]
open_stage 3_pdn

# Place once without the pins, then place the pins by their cells
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers $pin_layers
puts "flow: first placement after [expr {[clock seconds] - $start}] s"

# Stitch the scan chains by location
scan_stitch $scan_in $scan_out $scan_chains $scan_band $sync_first_stage $sync_second_stage

# Buffer the ports, then place again with timing and room for the routes.
# The placer judges congestion against the same held-back capacity as the
# global route.
buffer_ports -inputs -outputs
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routing_target \
    -density $place_density
puts "flow: second placement after [expr {[clock seconds] - $start}] s"

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Check and report at the slow corner
check_supplies
estimate_parasitics -placement
check_constraints
report_stage 4_place
save_stage 4_place
write_def [file join $result_dir 4_place.def]
write_verilog [file join $result_dir 4_place.v]

# Estimate congestion and wire delays by a global route, which is not saved.
# A quarter of every layer's tracks is held back, as the kit does.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file [file join $result_dir reports 4_place.congestion.rpt]
estimate_parasitics -global_routing
puts [format "flow: 4_place after global route: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts "flow: placement took [expr {[clock seconds] - $start}] s"
