# Top-level detailed route

source flow/gcu/setup.tcl
set start [clock seconds]
set timing_corners $repair_corners
set ::clock_tree_built 1
open_stage 6_groute

# Route in detail along the global routes
set drc_report [file join $result_dir reports 7_route.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
puts "flow: detailed route after [expr {[clock seconds] - $start}] s"

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "flow: $markers router markers"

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
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
write_spef [file join $result_dir reports 7_route.spef]
foreach corner $timing_corners {
    read_spef -corner $corner [file join $result_dir reports 7_route.spef]
}
check_top_constraints
report_stage 7_route
report_corners 7_route $timing_corners
puts "flow: detailed route took [expr {[clock seconds] - $start}] s"
