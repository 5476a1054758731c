# Channel partition functional ECO

source flow/gcu_chan/setup.tcl
source flow/gcu_chan/eco_edit.tcl
set start [clock seconds]
set timing_corners $repair_corners
set ::clock_tree_built 1
set base_dir $::env(BASE_DIR)
set plan_file $::env(PLAN)
set reports [file join $result_dir reports]
file mkdir $reports

# Open the signed-off database and time it on its own parasitics
read_kit_liberty $timing_corners
read_db [file join $base_dir final $design.odb]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach corner $timing_corners {
    read_spef -corner $corner [file join $base_dir final ${design}_$corner.spef]
}
report_stage eco_before
report_corners eco_before $timing_corners
set block [ord::get_db_block]
set start_cells [eco_cell_state]
set start_nets [eco_net_state]

# Read the plan
set channel [open $plan_file]
set plan [split [string trim [read $channel]] \n]
close $channel
puts "eco: [llength $plan] plan lines from $plan_file"

# Make room and let the global router follow the edits
remove_fillers
global_route -start_incremental
set edit_cells [eco_cell_state]
set edit_nets [eco_net_state]

# Create the nets, the new cells and flops, and connect them
set db [ord::get_db]
set added {}
set flops {}
set sources {}
set rewired {}
set old_nets {}
foreach line $plan {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        NET {
            odb::dbNet_create $block [lindex $fields 1]
        }
        CELL - FLOP {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no cell $master_name for $name"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "eco: could not create $name"
            }
            lappend added $name
            if {$kind eq "FLOP"} {
                lassign $fields kind name master_name source_kind source_name output
                [$inst findITerm QN] connect [$block findNet $output]
                lappend flops [list $name $source_kind $source_name]
            }
        }
        CONN {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco: $name or $net_name is missing for $line"
            }
            [$inst findITerm $pin] connect $net
        }
        REWIRE {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco: $name or $net_name is missing for $line"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend old_nets $old
            }
            $iterm connect $net
            lappend rewired "$name/$pin"
        }
        PORT {
            lassign $fields kind name net_name
            set bterm [$block findBTerm $name]
            set driver NULL
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            set pair [expr {$driver eq "NULL" ? {} : [eco_single_output [$driver getInst]]}]
            if {![llength $pair]} {
                error "eco: output $name has no port buffer to take the new logic"
            }
            set iterm [lindex $pair 0]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect [$block findNet $net_name]
            lappend rewired "$name"
        }
        SOURCE {
            lassign $fields kind name source_kind source_name
            dict lappend sources "$source_kind $source_name" $name
        }
        default {
            error "eco: unknown plan line: $line"
        }
    }
}
puts "eco: added [llength $added] cells, of which [llength $flops] flops, and rewired [llength $rewired] pins"

# Sweep the logic that no longer drives anything
lassign [eco_sweep $old_nets] swept swept_nets
puts "eco: swept [llength $swept] cells that drove nothing"

# Seed the new cells by their neighbours
set unplaced [eco_seed $added 40]
puts "eco: seeded [llength $added] new cells, $unplaced without a placed neighbour"

# Clock each new flop from the leaf net of the nearest flop of its source,
# take scan_en from that flop's enable net, and put the flop into the chain
# after the nearest scan flop that is not a synchronizer's first stage
set links [eco_chain_links $scan_out]
foreach flop $flops {
    lassign $flop name source_kind source_name
    set inst [$block findInst $name]
    lassign [eco_centre $inst] x y
    set key "$source_kind $source_name"
    if {$source_kind eq "port" && $source_name ne $clock_port} {
        error "eco: $name is clocked from $source_name, not from $clock_port"
    }
    if {![dict exists $sources $key]} {
        error "eco: no flop of the database shares the clock source $key of $name"
    }
    set best ""
    set best_distance ""
    foreach candidate [dict get $sources $key] {
        set other [$block findInst $candidate]
        lassign [eco_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set clock_net [[$best findITerm CLK] getNet]
    if {[$clock_net getName] eq $clock_port} {
        error "eco: the nearest flop of $name is clocked from the port net"
    }
    [$inst findITerm CLK] connect $clock_net

    # Chain: the nearest scan flop with a successor
    set previous ""
    set previous_distance ""
    dict for {candidate pin} $links {
        set base [regsub {\$[^/]*$} [string map {\\ {}} $candidate] ""]
        if {[regexp "\[./\]${sync_first_stage}(\\\[\[0-9\]+\\\])?\$" $base]} {
            continue
        }
        set other [$block findInst $candidate]
        lassign [eco_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$previous_distance eq "" || $distance < $previous_distance} {
            set previous $other
            set previous_distance $distance
        }
    }
    if {$previous eq ""} {
        error "eco: no scan chain link for $name"
    }
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    set successor [dict get $links [$previous getName]]
    set link_net [$successor getNet]
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link_net
    dict set links [$previous getName] [$inst findITerm SI]
    dict set links $name $successor
    puts "eco: $name clocked by [$clock_net getName], chained after [$previous getName]"
}

# Place the new cells with every other cell held
eco_legalize [lsort $added]
check_supplies

# Route the changed nets globally and time them on the global routes
set placed_nets [eco_net_state]
set changed [eco_changed_nets $edit_nets $placed_nets]
puts "eco: [eco_unroute $changed] wires removed of [llength $changed] changed nets"
set congestion [file join $reports eco_groute.congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage eco_placed
report_corners eco_placed $timing_corners

# Repair slew and load first, because the cones' leaves load nets that 1.0
# buffered for fewer pins, then setup and hold, with the delay cells free for
# hold alone
set eco_setup_options {}
set eco_hold_options {}
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}
proc eco_repair {stage hold_margin} {
    global timing_corners hold_cells reports eco_setup_options eco_hold_options
    set cells_before [eco_cell_state]
    set nets_before [eco_net_state]
    global_route -start_incremental
    repair_design
    if {[worst_slack -max] < 0} {
        repair_timing -setup -setup_margin 0 {*}$eco_setup_options
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
    set_dont_use $hold_cells
    eco_rename_added $cells_before $nets_before

    # Place what the repair added or resized, with every other cell held
    set movable {}
    set cells_after [eco_cell_state]
    dict for {name value} $cells_after {
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $value 0]} {
            lappend movable $name
        }
    }
    eco_legalize [lsort $movable]
    set changed [eco_changed_nets $nets_before [eco_net_state]]
    puts "eco: $stage repair placed [llength $movable] cells and removed [eco_unroute $changed] wires of [llength $changed] changed nets"
    global_route -end_incremental
}
# The global routes read hold a few ps short of the extracted wires on paths
# that 1.0 left at its margin, and a repair to the margin there buffers
# hundreds of them. So the first repair only mends real misses, and the
# margin of the 1.0 routed repair is taken on extracted wires below.
eco_repair first 0

# Route in detail and count the markers
proc eco_detailed_route {stage} {
    global reports route_top_layer
    set drc_report [file join $reports $stage.drc.rpt]
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $route_top_layer -verbose 1
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "eco: $markers router markers after $stage"
    return $markers
}
set markers [eco_detailed_route eco_route]

# Time the extracted wires, and repair again while a miss remains
for {set round 1} {1} {incr round} {
    read_extraction [file join $reports eco_round$round.spef]
    report_stage eco_round$round
    report_corners eco_round$round $timing_corners
    set setup_miss [expr {[worst_slack -max -scene SS] < 0}]
    set hold_miss [expr {[worst_slack -min -scene FF] < $eco_hold_margin}]
    if {!$setup_miss && !$hold_miss && !$markers} {
        break
    }
    if {$round == 3} {
        write_db [file join $result_dir 7_eco.failed.odb]
        error "eco: a miss or $markers markers remain after $round rounds"
    }
    puts "eco: round $round left setup miss $setup_miss, hold miss $hold_miss, $markers markers"
    remove_fillers
    eco_repair round$round $eco_hold_margin
    set markers [eco_detailed_route eco_route_round$round]
}

# ASAP7 has no antenna rules, so the check runs for the record
check_antennas -report_file [file join $reports eco.antenna.rpt]

# Fill last
filler_placement $fill_cells
check_placement -verbose
check_supplies
save_stage 7_eco

# Log every cell added, removed, resized and moved, and every net rerouted
set end_cells [eco_cell_state]
set end_nets [eco_net_state]
set log(added) {}
set log(removed) {}
set log(resized) {}
set log(moved) {}
set log(rerouted) {}
dict for {name value} $end_cells {
    if {![dict exists $start_cells $name]} {
        lappend log(added) "$name [lindex $value 0]"
        continue
    }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $value 0]} {
        lappend log(resized) "$name [lindex $before 0] [lindex $value 0]"
    }
    if {[lrange $before 1 2] ne [lrange $value 1 2]} {
        lappend log(moved) "$name [join [lindex $before 1] ,] [join [lindex $value 1] ,]"
    }
}
dict for {name value} $start_cells {
    if {![dict exists $end_cells $name]} {
        lappend log(removed) "$name [lindex $value 0]"
    }
}
dict for {name value} $end_nets {
    if {![dict exists $start_nets $name] || [lindex [dict get $start_nets $name] 1] ne [lindex $value 1]} {
        lappend log(rerouted) $name
    }
}
dict for {name value} $start_nets {
    if {![dict exists $end_nets $name]} {
        lappend log(rerouted) "$name (removed)"
    }
}
set channel [open [file join $reports eco_cells.txt] w]
puts $channel "# Functional ECO on [file join $base_dir final $design.odb] from $plan_file"
foreach kind {added removed resized moved rerouted} {
    puts $channel "$kind [llength $log($kind)]"
}
foreach kind {added removed resized moved} {
    puts $channel ""
    puts $channel "# cells $kind"
    foreach item [lsort $log($kind)] {
        puts $channel "$kind $item"
    }
}
puts $channel ""
puts $channel "# nets rerouted"
foreach item [lsort $log(rerouted)] {
    puts $channel "rerouted $item"
}
close $channel
puts "eco: cells added [llength $log(added)], removed [llength $log(removed)], resized [llength $log(resized)],\
    moved [llength $log(moved)], nets rerouted [llength $log(rerouted)]"
puts "eco: the ECO took [expr {[clock seconds] - $start}] s"
