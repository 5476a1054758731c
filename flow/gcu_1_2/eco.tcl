# Top-level repair on the routed wires, release 1.2

source flow/gcu_1_2/setup.tcl
source flow/common/eco.tcl
source flow/common_1_2/vt.tcl
source flow/common_1_2/late_paths.tcl
set start [clock seconds]
set mode $::env(MODE)
set from $::env(FROM)
set to $::env(TO)
set timing_corners $eco_corners
set ::clock_tree_built 1

# Time one mode as sign-off does, with scan_en held
read_timing_views
read_db [file join $result_dir $from.odb]
read_sdc [dict get $mode_sdc_files $mode]
set_kit_wires
set_wire_rc -clock -layer $clock_wire_layer
set_mesh_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the routed wires
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
set spef [file join $result_dir reports ${to}_before.spef]
write_spef $spef
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
report_corners ${to}_before $timing_corners

# Give the paths under the setup goal LVT cells, then swap LVT cells back to
# RVT where the goal allows, before the hold repair. The swapped cells keep
# their footprint and pins.
if {$mode eq "func"} {
    speed_up_late_paths $clock_ports $recovery_slack 200
    recover_rvt $clock_ports $recovery_slack
}

# Mend the hold misses in the routed database
set drc_report [file join $result_dir reports $to.drc.rpt]
set markers [repair_hold_routed $eco_hold_margin {} $drc_report $route_bottom_layer $route_top_layer]
filler_placement $fill_cells
check_placement -verbose
check_supplies
if {$markers} {
    write_db [file join $result_dir $to.failed.odb]
    error "flow: the repair's detailed route left $markers markers, see $drc_report"
}
save_stage $to

# Report on the new wires
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
set spef [file join $result_dir reports $to.spef]
write_spef $spef
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
report_stage $to
report_corners $to $timing_corners
puts "flow: repair in $mode took [expr {[clock seconds] - $start}] s"
