# Top-level placement

source flow/gcu/setup.tcl
set start [clock seconds]
open_stage 3_pdn

# Place once without moving the pins
global_placement -skip_io -density $place_density
puts "flow: first placement took [expr {[clock seconds] - $start}] s"

# Stitch the top's own chains by location, each clock domain apart
stitch_top_chains

# Buffer every port, the chain ends too, so that the outside driver and load
# meet a cell of the top's own next to the pin
set before [llength [[ord::get_db_block] getInsts]]
buffer_ports -buffer_cell $port_buffer
puts "flow: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] port buffers"

# Order the free pins by their cells and chain ends
constrain_pins
place_pins -hor_layers $side_pin_layers -ver_layers $pin_layers

# Place again with timing
global_placement -timing_driven -density $place_density
puts "flow: second placement took [expr {[clock seconds] - $start}] s"

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_place
report_checks -path_delay max -group_path_count 40 -format end > [file join $result_dir reports 4_place.endpoints.rpt]
save_stage 4_place
write_def [file join $result_dir 4_place.def]
puts "flow: placement took [expr {[clock seconds] - $start}] s"
