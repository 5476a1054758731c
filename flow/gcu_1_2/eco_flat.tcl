# Top-level hold repair on the flat timing, release 1.2

# The layout's timing sees the partitions through their views, so the mean
# clock arrival that the port budgets count from is that of the top's own
# registers. The flat timing takes every register of the block, and in
# shift mode it puts the ring domain's inputs up to 14 ps closer to their
# capturing clock. Each end that the flat timing finds under the margin gets
# delay cells before its pin, until the layout's timing shows the delay that
# the flat timing asks for at each corner.
source flow/gcu_1_2/setup.tcl
source flow/common/eco.tcl
set start [clock seconds]
set timing_corners {SS FF}
set ::clock_tree_built 1
set margin $::env(MARGIN)

# The first stage of each synchronizer gets a wider margin. In shift mode
# the scan clock enters at ring_clk and core_clk and reaches the two sides
# through different trees, and the sign-off command read the end of the
# CFG request toggle 9.4 ps worse than this timing (-0.6 against +8.9 ps).
set sync_margin $::env(SYNC_MARGIN)

# Gather the ends and the delay each needs at each corner
set needs [dict create]
set modes {}
foreach file $::env(HOLDS) {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            error "flow: cannot read '$line' in $file"
        }
        lassign $line mode corner end slack
        if {[string match u_chan* $end]} {
            error "flow: $end lies inside a partition, which this stage cannot change"
        }
        set need [expr {([string match */u_sync_*/meta* $end] ? $sync_margin : $margin) - $slack}]
        if {![dict exists $needs $end $corner] || $need > [dict get $needs $end $corner]} {
            dict set needs $end $corner $need
        }
        if {$mode ni $modes} {
            lappend modes $mode
        }
    }
    close $channel
}
puts "flow: [dict size $needs] ends under $margin ps, or $sync_margin ps at a synchronizer, in the flat timing, modes $modes"

# Open the routed top in shift mode where any end needs it, since shift times
# the functional paths of the ends as well, and measure each end's gain as
# the growth of its slack, which the mode does not change
read_timing_views
read_db [file join $result_dir $::env(FROM).odb]
read_sdc [dict get $mode_sdc_files [expr {"shift" in $modes ? "shift" : "func"}]]
set_kit_wires
set_wire_rc -clock -layer $clock_wire_layer
set_mesh_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
set spef [file join $result_dir reports $::env(TO)_before.spef]
write_spef $spef
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}

# Hold slack of one end at one corner, in ps
proc end_slack {pin corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -scene $corner]
    if {![llength $paths]} {
        error "flow: no hold path to $pin at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# Add delay cells before each end until it gains what it needs, of the
# buffer that the top's hold repair uses
set delay_cell BUFx2_ASAP7_75t_R
remove_fillers
global_route -start_incremental
set added 0
dict for {end corners} $needs {
    set before [dict create]
    foreach corner $timing_corners {
        dict set before $corner [end_slack $end $corner]
    }
    for {set cells 0} {1} {incr cells} {
        set short 0
        dict for {corner need} $corners {
            if {[end_slack $end $corner] - [dict get $before $corner] < $need} {
                set short 1
            }
        }
        if {!$short} {
            break
        }
        if {$cells == 6} {
            error "flow: six delay cells before $end do not give it [dict values $corners] ps"
        }
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $end] \
            -buffer_name hold -net_name hold_net
        incr added
    }
    puts [format "flow: %s: %d delay cells for %s ps" $end $cells [join [lmap {corner need} $corners {format "%s %.1f" $corner $need}] {, }]]
}
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "flow: the flat hold repair added $added cells"

# Route the changed nets and fill
set drc_report [file join $result_dir reports $::env(TO).drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
filler_placement $fill_cells
check_placement -verbose
check_supplies
if {$markers} {
    write_db [file join $result_dir $::env(TO).failed.odb]
    error "flow: the repair's detailed route left $markers markers, see $drc_report"
}
save_stage $::env(TO)
puts "flow: flat hold repair took [expr {[clock seconds] - $start}] s"
