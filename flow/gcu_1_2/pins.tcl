# Top-level pins of release 1.0, release 1.2

source flow/gcu_1_2/setup.tcl
source flow/common_1_2/pins.tcl
set start [clock seconds]
open_stage 2_floorplan

# Put every pin where release 1.0's final layout has it
set pins [take_floorplan $::env(START_DEF)]
puts "floorplan: $pins pins locked as in release 1.0"

report_stage 2_floorplan
save_stage 2_floorplan
puts "flow: pins took [expr {[clock seconds] - $start}] s"
