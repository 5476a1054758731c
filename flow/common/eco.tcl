# Hold repair on a routed database

# Count the cells that carry logic
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
            incr count
        }
    }
    return $count
}

# Mend the hold misses on the routed wires and return the router's marker
# count. The fillers make room for the new cells, and every net that a change
# touches is routed again. Delay cells named in hold_cells are free for this
# step alone.
proc repair_hold_routed {margin hold_cells drc_report bottom_layer top_layer} {
    set before [logic_cells]
    remove_fillers
    global_route -start_incremental
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    puts "flow: the hold repair added [expr {[logic_cells] - $before}] cells"

    # Route in detail and count the markers
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "flow: $markers router markers after the repair"
    return $markers
}
