# Top-level hold ECO in shift mode

source flow/gcu/setup.tcl
set start [clock seconds]
set timing_corners $eco_corners
set ::clock_tree_built 1

# Time the shift mode as sign-off does, scan_en held high. The flow before
# this stage repairs the functional mode only, with scan_en free, and the
# shift paths between the two clock trees and from the scan inputs are
# timed against another mean clock arrival here.
read_timing_views
read_db [file join $result_dir 7_route.odb]
read_sdc $shift_sdc_file
set_kit_wires
set_wire_rc -clock -layer $clock_wire_layer
set_mesh_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the routed wires
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
set spef [file join $result_dir reports 7_eco_before.spef]
write_spef $spef
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
report_corners 7_eco_before $timing_corners

# Mend the hold misses in the routed database
source flow/common/eco.tcl
set drc_report [file join $result_dir reports 7_eco.drc.rpt]
set markers [repair_hold_routed $eco_hold_margin {} $drc_report $route_bottom_layer $route_top_layer]
filler_placement $fill_cells
check_placement -verbose
check_supplies
if {$markers} {
    write_db [file join $result_dir 7_eco.failed.odb]
    error "flow: the repair's detailed route left $markers markers, see $drc_report"
}
save_stage 7_eco

# Report shift mode on the new wires
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
set spef [file join $result_dir reports 7_eco.spef]
write_spef $spef
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
report_stage 7_eco
report_corners 7_eco $timing_corners
puts "flow: hold repair took [expr {[clock seconds] - $start}] s"
