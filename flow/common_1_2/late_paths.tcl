# LVT on the latest paths

# Swap the RVT logic cells of the latest setup path for their LVT twins, one
# path at a time, until the worst slack reaches the goal. Flip-flops, clock
# cells and cells not to be touched keep their flavor. A path with no RVT
# cell left is passed over. The twins share footprint and pins, so the
# routed wires stay valid. With a list of start points, only the paths from
# them are taken.
proc speed_up_late_paths {clock_ports goal {rounds 60} {from {}}} {
    set db [ord::get_db]
    set clock_cells [clock_network_cells $clock_ports]
    set passed {}
    set swapped 0
    set paths 0
    for {set round 0} {$round < $rounds} {incr round} {
        set late {}
        set start_points {}
        if {[llength $from]} {
            set start_points [list -from $from]
        }
        foreach path_end [find_timing_paths {*}$start_points -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -slack_max $goal] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            if {$endpoint ni $passed} {
                set late $path_end
                break
            }
        }
        if {$late eq ""} {
            break
        }

        # RVT logic cells along the path
        set cells {}
        foreach point [get_property $late points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL" || $name in $cells} {
                continue
            }
            set master [$inst getMaster]
            if {![regexp {^(.+)_ASAP7_75t_R$} [$master getName] -> base]} {
                continue
            }
            if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
                continue
            }
            if {[dict exists $clock_cells $name] || [$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} {
                continue
            }
            lappend cells $name
        }
        set slack [get_property $late slack]
        if {![llength $cells]} {
            lappend passed $endpoint
            puts [format "flow: no RVT cell left on the path to %s at %.1f ps" $endpoint $slack]
            continue
        }

        # Swap them all and time again
        foreach name $cells {
            regexp {^(.+)_ASAP7_75t_R$} [[[[ord::get_db_block] findInst $name] getMaster] getName] -> base
            replace_cell [get_cells $name] ${base}_ASAP7_75t_L
        }
        incr swapped [llength $cells]
        incr paths
        puts [format "flow: %d RVT cells to LVT on the path to %s at %.1f ps" [llength $cells] $endpoint $slack]
    }
    set scope [expr {[llength $from] ? " from [get_full_name $from]" : ""}]
    puts [format "flow: swapped %d RVT cells to LVT on %d paths%s, setup WNS %.1f ps against a goal of %.1f ps" \
        $swapped $paths $scope [worst_slack -max] $goal]
    return $swapped
}
