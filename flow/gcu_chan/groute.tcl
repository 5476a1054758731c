# Channel partition global route

source flow/gcu_chan/setup.tcl
set start [clock seconds]
set timing_corners $repair_corners
set ::clock_tree_built 1
open_stage 5_cts

# Route globally. The router writes its congestion report only when some
# edge is over capacity, so an old report is removed first.
set congestion [file join $result_dir reports 6_groute.congestion.rpt]
file delete $congestion
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage 6_groute_first
puts "flow: first global route after [expr {[clock seconds] - $start}] s"

# Repair on the routed wires and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
puts "flow: repaired after [expr {[clock seconds] - $start}] s"

# Stop on any gcell edge over its capacity, the held-back quarter counted
if {[file exists $congestion]} {
    set channel [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$overflow} {
        error "flow: $overflow gcell edges overflow, see $congestion"
    }
}
puts "flow: no gcell edge overflows"

# Check and report
check_supplies
estimate_parasitics -global_routing
check_constraints
report_stage 6_groute
save_stage 6_groute
puts "flow: global route took [expr {[clock seconds] - $start}] s"
