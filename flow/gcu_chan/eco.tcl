# Channel partition hold repair on the routed wires

source flow/gcu_chan/setup.tcl
source flow/common/eco.tcl
set start [clock seconds]
set timing_corners $repair_corners
set ::clock_tree_built 1
open_stage 7_route

# Time the extracted wires. The global route's estimate left port and chain
# head paths up to 13 ps short of the routed hold, so the last repair is made
# here, with the margin that the top's flat timing needs.
read_extraction [file join $result_dir reports 7_eco_before.spef]
report_corners 7_eco_before $timing_corners

# Repair hold and route the touched nets
set drc_report [file join $result_dir reports 7_eco.drc.rpt]
set markers [repair_hold_routed $eco_hold_margin $hold_cells $drc_report M2 $route_top_layer]
filler_placement $fill_cells
check_placement -verbose
check_supplies
if {$markers} {
    write_db [file join $result_dir 7_eco.failed.odb]
    error "flow: the repair's detailed route left $markers markers, see $drc_report"
}
save_stage 7_eco

# Report on the new wires
read_extraction [file join $result_dir reports 7_eco.spef]
check_constraints
report_stage 7_eco
report_corners 7_eco $timing_corners
puts "flow: hold repair took [expr {[clock seconds] - $start}] s"
