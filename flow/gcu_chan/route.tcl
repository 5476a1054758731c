# Channel partition detailed route

source flow/gcu_chan/setup.tcl
set start [clock seconds]
set timing_corners $repair_corners
set ::clock_tree_built 1
open_stage 6_groute

# Route in detail along the global routes
set drc_report [file join $result_dir reports 7_route.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1
puts "flow: detailed route after [expr {[clock seconds] - $start}] s"

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "flow: $markers router markers"

# ASAP7 has no antenna rules, so the check runs for the record
check_antennas -report_file [file join $result_dir reports 7_route.antenna.rpt]

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose
check_supplies

# Save before the extraction, which drops the router's patches
if {$markers} {
    write_db [file join $result_dir 7_route.failed.odb]
    error "flow: the detailed route left $markers markers, see $drc_report"
}
save_stage 7_route

# Report on extracted wires
read_extraction [file join $result_dir reports 7_route.spef]
check_constraints
report_stage 7_route
puts "flow: detailed route took [expr {[clock seconds] - $start}] s"
