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

# Mend the hold misses in the routed database. The fill makes room for the
# new cells, and every net that a change touches is routed again.
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr count
        }
    }
    return $count
}
set before [logic_cells]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "flow: the hold repair added [expr {[logic_cells] - $before}] cells"

# Route in detail and fill again
set drc_report [file join $result_dir reports 7_eco.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "flow: $markers router markers after the repair"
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
