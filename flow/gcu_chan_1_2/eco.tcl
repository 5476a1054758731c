# Channel partition repair on the routed wires, release 1.2

source flow/gcu_chan_1_2/setup.tcl
source flow/common/eco.tcl
source flow/common_1_2/vt.tcl
source flow/common_1_2/late_paths.tcl
set start [clock seconds]
set mode $::env(MODE)
set from $::env(FROM)
set to $::env(TO)
set timing_corners $repair_corners
set ::clock_tree_built 1

# Time one mode as sign-off does, with scan_en held
set sdc_file [dict get $mode_sdc_files $mode]
open_stage $from
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports $scan_enable]
read_extraction [file join $result_dir reports ${to}_before.spef]
report_corners ${to}_before $timing_corners

# Swap LVT cells back to RVT where the setup goal allows, before the hold
# repair, which the slower cells then help. The swapped cells keep their
# footprint and pins, so no wire changes.
if {$mode eq "func"} {
    recover_rvt $clock_port $recovery_slack
}

# Give the paths from the ports that the top's timing binds LVT cells up to
# their own goals, after the recovery, which would swap them back
if {$mode eq "func"} {
    dict for {port goal} $port_path_goals {
        speed_up_late_paths $clock_port $goal 60 [get_ports $port]
    }
}

# Repair hold and route the touched nets
set drc_report [file join $result_dir reports $to.drc.rpt]
set markers [repair_hold_routed $eco_hold_margin $hold_cells $drc_report M2 $route_top_layer]
filler_placement $fill_cells
check_placement -verbose
check_supplies
if {$markers} {
    write_db [file join $result_dir $to.failed.odb]
    error "flow: the repair's detailed route left $markers markers, see $drc_report"
}
save_stage $to

# Report on the new wires
read_extraction [file join $result_dir reports $to.spef]
check_constraints
report_stage $to
report_corners $to $timing_corners
puts "flow: repair in $mode took [expr {[clock seconds] - $start}] s"
