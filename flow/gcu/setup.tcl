# Top-level settings

source flow/common/library.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/gcu/scan.tcl

set design gcu
set result_dir $::env(RESULT_DIR)
set sdc_file constraints/gcu_func.sdc
set timing_corners {SS}

# Partition views, from the partition flow or given on the command line.
# The slow view is named, and the views of the other corners stand beside
# it under the same name with their corner.
set partition gcu_chan
set partition_lef $::env(CHAN_LEF)
set partition_liberty $::env(CHAN_LIB)

# Floorplan. The four partitions stand in a row on a strip of port buffers
# along the south edge, with a band of the top's own logic and the ROB banks
# above them and a column of the front and ring logic west of them. The band
# is a bank with its halos, a gap for the port buffers above it and a lower
# tier under it. The die is as wide as the aspect makes it, and the column
# takes whatever width the row of partitions leaves.
set core_margin 2.16
set row_step 2.16
set strip_height 8.64
set channel_width 10.0
set channel_limit 12.0
set side_margin 10.0
set die_aspect 1.9
set aspect_range {1.8 2.2}
set die_area_limit 110000.0
set column_least 40.0
set tier_height 23.76
set place_grid 0.432
set partition_halo 1.08
set bank_halo 1.08
set bank_top_gap 4.32
set tap_distance 25

# ROB banks, in pairs that share a bank pair of the return arbiter, placed
# around the middle of the grant loop. The channels between the pairs carry
# the wires to the banks' pin edges, and at 20 um they overflowed beside the
# third pair once the partitions narrowed.
set bank_macro fakeregfile_64x64
set grant_loop_pins {ret_[vg]*}
set pair_gap 28.0
set rob_units {^u_rob/ ^u_wb/ ^u_bank}
set front_units {^u_ingress/ ^u_agen/ ^u_steer/}
set ring_units {^u_ring/ ^u_ring_core/}
set ring_utilization 0.30

# Steering buffers, one a partition, over their own partition
set steer_buffer_pattern {^u_steer/gen_channel\\?\[(\d)\\?\]\.u_buffer/}

# Pins
set pin_layers {M3 M5}
set side_pin_layers {M4 M6}
set clock_port core_clk
set clock_ports {core_clk ring_clk}
set clock_pin_layer M5
set channel_ports {ch*}
set front_ports {op_* idx_* core_rst_n}
set writeback_ports {wb_*}
set west_ports {ring_* scan_in[19] scan_out[19]}
set north_scan_ports {scan_en scan_in[*] scan_out[*]}

# Power grid
set mesh_pitch 10.0
set mesh_width 2.0
set top_strap_pitch 5.0
set top_strap_width 1.5
set strap_pitch 5.4
set bank_strap_pitch 1.08
set feed_pitch 40.0
set pad_size 16.0
set stack_rows 6
set supply_volts 0.63

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree. The trunk runs trunk_rise above the partitions' north edges,
# and the taps of the top's own sinks stand tap_rise above it. Every clock
# cell is of the partition's own tree cells, so that the two levels keep
# their match from the slow to the fast corner.
set trunk_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set trunk_rise 2.16
set tap_rise 2.16
set delay_buffer BUFx2_ASAP7_75t_L
set delay_limit 40
set match_tolerance 8.0
set sample_count 200
set bank_clock_pins {rclk wclk}
set bank_clock_buffer BUFx12f_ASAP7_75t_L

# Cell delay derates, early and late, as the constraints set them
set cell_derates {0.95 1.05}

# Timing repair after the tree, at both corners, and the hold ECO on the
# routed database in shift mode, at every corner
set repair_corners {SS FF}
set hold_margin 10
set shift_sdc_file constraints/gcu_shift.sdc
set eco_corners {SS TT FF}
set eco_hold_margin 5

# Scan: three core_clk chains and one ring_clk chain of the top's own
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set core_chains {16 17 18}
set ring_chains {19}
set scan_band 2.16
set sync_first_stage meta
set sync_second_stage stable

# Routing. The global route holds back a share of each layer's tracks for
# the detailed router's pin access, most on M2, where the cells' pins are.
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustments {M2 0.2 M3 0.1 M4 0.0 M5 0.1 M6 0.0 M7 0.0}
set route_bottom_layer M2
set route_top_layer M7
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# The partition's timing view of a corner
proc partition_view {corner} {
    set file [regsub {_SS\.lib$} $::partition_liberty _$corner.lib]
    if {![file exists $file]} {
        error "setup: no partition view $file for corner $corner"
    }
    return $file
}

# Read the kit and partition views of every corner of the session
proc read_timing_views {} {
    read_kit_liberty $::timing_corners
    foreach corner $::timing_corners {
        set option {}
        if {[llength $::timing_corners] > 1} {
            set option [list -corner $corner]
        }
        read_liberty {*}$option [partition_view $corner]
    }
}

# Read the libraries and the partition views
proc read_libraries {} {
    read_kit_lef
    read_lef $::partition_lef
    read_timing_views
}

# Read the constraints. scan_en stays free in the layout, unlike in sign-off,
# so that its tree is built and the shift paths get hold repair.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports $::scan_enable]
    set_kit_wires
    set_wire_rc -clock -layer $::clock_wire_layer
    set_mesh_resistance
}

# Give M8 and M9 the resistance of the extraction rules. The kit leaves them
# without one, which stops the power grid analysis.
proc set_mesh_resistance {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Open the database of an earlier stage
proc open_stage {stage} {
    read_timing_views
    read_db [file join $::result_dir $stage.odb]
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Keep the free ports on their edges: op, idx and core_rst_n on the north
# edge over the column and west of the ROB, wb over the ROB and eastward,
# and the ring with its scan chain on the west edge beside the ring node.
# scan_en and the core_clk chains take the north edge, near the partitions'
# scan pins and the ends of the top's own chains.
proc constrain_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set right [ord::dbu_to_microns [$core xMax]]
    set rob [lindex [[$block findRegion rob] getBoundaries] 0]
    set ring [lindex [[$block findRegion ring] getBoundaries] 0]
    set rob_west [ord::dbu_to_microns [$rob xMin]]
    set front_pins [port_names $::front_ports]
    set writeback_pins [port_names $::writeback_ports]
    set west [port_names $::west_ports]
    set north_scan {}
    foreach name [port_names $::north_scan_ports] {
        if {$name ni $west} {
            lappend north_scan $name
        }
    }
    set_io_pin_constraint -pin_names $front_pins -region top:$left-$rob_west
    set_io_pin_constraint -pin_names $writeback_pins -region top:$rob_west-$right
    set_io_pin_constraint -pin_names $west -region left:[ord::dbu_to_microns [$ring yMin]]-[ord::dbu_to_microns [$ring yMax]]
    set_io_pin_constraint -pin_names $north_scan -region top:$left-$right
    puts "pins: [llength $front_pins] front, [llength $writeback_pins] writeback, [llength $north_scan] north, [llength $west] west"
}

# Stop on an unconstrained endpoint or a missing clock. The input bits that
# the design ignores (the low bits of base and stride, the reserved op bits
# and the index bits above the address) drive nothing and are the only
# endpoints that may stay unconstrained.
proc check_top_constraints {} {
    with_output_to_variable messages {check_setup -verbose}
    set block [ord::get_db_block]
    set kept {}
    set floating 0
    set listed 0
    foreach line [split $messages \n] {
        set name [string trim $line]
        set term [expr {$name eq "" ? "NULL" : [$block findBTerm $name]}]
        if {$term ne "NULL" && [$term getIoType] eq "INPUT"} {
            set net [$term getNet]
            if {$net eq "NULL" || ![llength [$net getITerms]]} {
                incr floating
                continue
            }
        }
        if {[regexp {There are (\d+) unconstrained endpoints} $line -> listed]} {
            continue
        }
        if {$name ne ""} {
            lappend kept $line
        }
    }
    if {[llength $kept] || $listed > $floating} {
        puts [join $kept \n]
        error "flow: the constraints leave paths untimed"
    }
    puts "flow: every endpoint is constrained, but $floating inputs that drive nothing"
}

# The partition's own insertion at a clock pin slew, to its earliest and its
# latest flop, from the clock tree arcs of its view of a corner
proc partition_insertion {corner slew} {
    set channel [open [partition_view $corner]]
    set view [read $channel]
    close $channel
    set bounds {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $view -> template values]} {
            error "partition_insertion: the view has no $type arc"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $view -> index]} {
            error "partition_insertion: no template $template in the view"
        }
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set point 1} {$point < [llength $index]} {incr point} {
            if {$slew <= [lindex $index $point] || $point == [llength $index] - 1} {
                set low [lindex $index [expr {$point - 1}]]
                set share [expr {($slew - $low) / ([lindex $index $point] - $low)}]
                set before [lindex $values [expr {$point - 1}]]
                set value [expr {$before + $share * ([lindex $values $point] - $before)}]
                break
            }
        }
        lappend bounds $value
    }
    return $bounds
}

# Clock arrival at every sink of core_clk through the hierarchy at one corner
# of the session: the top's flops and banks as timed, and the partitions'
# flops as their pin's arrival plus the clock tree arcs of their view. The
# arcs are derated as the constraints derate cell delays.
proc report_hierarchy_insertion {corner file} {
    lassign $::cell_derates early_derate late_derate
    set groups {}
    set partitions [lmap inst [instances_of $::partition] {$inst getName}]
    set pins [concat [all_registers -clock_pins -rise_clock core_clk] [get_pins -quiet u_bank*/u_macro/[lindex $::bank_clock_pins 0]]]
    foreach pin $pins {
        if {[get_full_name [get_cells -of_objects $pin]] in $partitions} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            continue
        }
        set group [expr {[string match *u_macro/* [get_full_name $pin]] ? "banks" : "top flops"}]
        dict lappend groups $group [list $early $late]
    }
    foreach inst [instances_of $::partition] {
        set pin [get_pins [$inst getName]/$::clock_port]
        with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "report_hierarchy_insertion: no core_clk at [get_full_name $pin]"
        }
        lassign [partition_insertion $corner [get_property $pin slew_max_rise]] inside_early inside_late
        dict set groups [$inst getName] [list \
            [list [expr {$early + $early_derate * $inside_early}] [expr {$late + $late_derate * $inside_early}]] \
            [list [expr {$early + $early_derate * $inside_late}] [expr {$late + $late_derate * $inside_late}]]]
    }
    set channel [open $file w]
    puts $channel [format "%-12s %6s %9s %9s %9s %9s" group sinks early_min late_min late_mean late_max]
    set all_early {}
    set all_late {}
    set means {}
    dict for {group arrivals} $groups {
        set early [lmap arrival $arrivals {lindex $arrival 0}]
        set late [lmap arrival $arrivals {lindex $arrival 1}]
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        dict set means $group $mean
        puts $channel [format "%-12s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $arrivals] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late]]
        lappend all_early {*}$early
        lappend all_late {*}$late
    }
    set insertion [tcl::mathfunc::max {*}$all_late]
    set spread [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
    set derated [expr {$insertion - [tcl::mathfunc::min {*}$all_early]}]
    set partition_mean [expr {([tcl::mathop::+ {*}[lmap inst [instances_of $::partition] {dict get $means [$inst getName]}]]) / 4.0}]
    set between [expr {[dict get $means "top flops"] - $partition_mean}]
    puts $channel [format "insertion %.1f ps, late spread %.1f ps, late to early %.1f ps, top flops less partition flops %.1f ps" \
        $insertion $spread $derated $between]
    close $channel
    puts [format "clock: through the hierarchy at %s, insertion %.1f ps, late spread %.1f ps, late to early %.1f ps, between levels %.1f ps" \
        $corner $insertion $spread $derated $between]
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# Instances of a master, in name order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}
