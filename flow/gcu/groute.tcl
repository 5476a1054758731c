# Top-level global route

source flow/gcu/setup.tcl
set start [clock seconds]
set timing_corners $repair_corners
set ::clock_tree_built 1
open_stage 5_cts

# Count the overflowing gcell edges that the last global route marked. An
# incremental route that overflows nowhere leaves the earlier route's
# markers in place, so they are cleared before it.
proc overflow_edges {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}
proc clear_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
set first_report [file join $result_dir reports 6_groute_first.congestion.rpt]
set final_report [file join $result_dir reports 6_groute.congestion.rpt]

# Route globally
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
clear_overflow
global_route -verbose -congestion_report_file $first_report
puts "flow: first global route overflows on [overflow_edges] gcell edges"
estimate_parasitics -global_routing
report_stage 6_groute_first
puts "flow: first global route after [expr {[clock seconds] - $start}] s"

# Repair on the routed wires and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
clear_overflow
global_route -end_incremental -congestion_report_file $final_report
set overflow [overflow_edges]
puts "flow: repaired after [expr {[clock seconds] - $start}] s, global route overflows on $overflow gcell edges"
if {$overflow} {
    error "flow: the global route overflows on $overflow gcell edges, see $final_report"
}

# Check and report
check_supplies
estimate_parasitics -global_routing
check_top_constraints
report_stage 6_groute
report_corners 6_groute $timing_corners
save_stage 6_groute
puts "flow: global route took [expr {[clock seconds] - $start}] s"
