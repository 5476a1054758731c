# Channel partition clock tree

source flow/gcu_chan/setup.tcl
source flow/common/clock.tcl
set start [clock seconds]
set timing_corners $repair_corners
open_stage 4_place

# Build the register tree without the register files
set macro_pins [detach_macro_clocks $macro_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
attach_macro_clocks $macro_pins $clock_port $macro_clock_buffer
set macro_pin_names [lmap iterm $macro_pins {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
detailed_placement
puts "flow: tree built after [expr {[clock seconds] - $start}] s"

# Read the constraints again, so that the port budgets count from the mean
# clock arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_insertion core_clk SS $macro_pin_names [file join $result_dir reports 5_cts.insertion_before.rpt]
report_stage 5_cts_tree

# Repair setup, then hold with margin, at both corners
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose
puts "flow: repaired after [expr {[clock seconds] - $start}] s"

# Check and report
check_supplies
estimate_parasitics -placement
check_constraints
foreach corner $timing_corners {
    report_insertion core_clk $corner $macro_pin_names [file join $result_dir reports 5_cts.insertion_$corner.rpt]
}
report_clock_skew -scene SS
report_stage 5_cts
save_stage 5_cts
puts "flow: clock tree took [expr {[clock seconds] - $start}] s"
