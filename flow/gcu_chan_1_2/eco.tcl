# Channel partition repair on the routed wires, release 1.2

source flow/gcu_chan_1_2/setup.tcl
source flow/common/eco.tcl
source flow/common_1_2/vt.tcl
source flow/common_1_2/late_paths.tcl
source flow/common_1_2/power.tcl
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

# Give the clock tree's leaf buffers the smallest size at which none of their
# registers gets a slower or later clock edge than the tree's slowest and
# latest. The seventh build's tree came with 221 BUFx12f against the sixth's
# 164, and 0.089 mW more clock power on the power goal's workload.
#
# Give the setup slack above 110 ps at SS to smaller logic cells, outside
# the clock network and the logic between the ports and the registers. The
# routed hold repair routes their nets again. On the routed and extracted
# wires, every path under 80 ps takes its cells' sizes back, and the routed
# hold repair runs again. Sign-off read every endpoint of the fifth build at
# least 7.6 ps above the layout's timing (median 14.4 ps), so 80 ps here
# keeps the recovered paths well above the setup goal. Delay cells stay for
# the hold repair.
set power_slack 110.0
set power_keep_slack 80.0
if {$mode eq "func"} {
    set power_drc [file join $result_dir reports ${to}_power.drc.rpt]
    set route [list repair_hold_routed $eco_hold_margin $hold_cells $power_drc M2 $route_top_layer]
    recover_clock_leaf_sizes $clock_port $clock_buffers
    set resized [recover_power_sizes $clock_port $power_slack {HB*} [file join $result_dir reports ${to}_power.electrical.rpt]]
    set markers [{*}$route]
    if {!$markers} {
        read_extraction [file join $result_dir reports ${to}_power.spef]
        set markers [take_back_power_sizes $resized $power_keep_slack [file join $result_dir reports ${to}_power.spef] $route]
    }
    if {$markers} {
        error "flow: the power recovery's detailed route left $markers markers, see $power_drc"
    }
}

# Give the paths from the ports that the top's timing binds LVT cells up to
# their own goals, after the recovery, which would swap them back
if {$mode eq "func"} {
    dict for {port goal} $port_path_goals {
        speed_up_late_paths $clock_port $goal 60 [get_ports $port]
    }
}

# Give the latest paths LVT cells up to the slack that the RVT recovery
# keeps. The recovery keeps that slack only where a path has it: when the
# routed partition starts below it, as the seventh build did at +39.6 ps on
# the request path from free_ids to formed_id, the swaps bring the worst
# paths up to it, so that sign-off reads the setup goal with room.
if {$mode eq "func"} {
    speed_up_late_paths $clock_port $recovery_slack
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
