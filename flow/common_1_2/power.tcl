# Power recovery on the routed wires

# Downsizes the logic cells that have setup slack to spare on a routed
# database, keeps the cells whose delays the top reads through the
# partition's views, and takes a size back wherever the routed and extracted
# wires bring a path under the slack to keep.

# Cells that the recovery leaves as they are: the clock network, and the
# logic between the ports and the registers, whose delays the top's timing
# reads through the partition's views. Registers and clock gates keep their
# size in any case, since their clock pins load the built tree.
proc power_protected_cells {clock_ports} {
    set cells [clock_network_cells $clock_ports]
    set block [ord::get_db_block]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend inputs $net
        } else {
            lappend outputs $net
        }
    }
    set cells [port_cone $cells $inputs isInputSignal isOutputSignal]
    set cells [port_cone $cells $outputs isOutputSignal isInputSignal]
    return [dict keys $cells]
}

# Add to a dict of cell names the logic cells reached from the nets, through
# the pins that pass the test 'entry' and on from those that pass 'exit', up
# to the first register or macro: forward from inputs, or back from outputs
proc port_cone {cells nets entry exit} {
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm $entry] || [$master isBlock] || [$master isSequential] || [dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {[$other $exit] && $next ne "NULL" && ![$next isSpecial]} {
                    lappend nets $next
                }
            }
        }
    }
    return $cells
}

# Smaller masters of the same function and pins among those that the layout
# already uses, for each used master: the next smaller first
proc smaller_masters {skip_pattern} {
    set used [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock] || [$master isSequential]} {
            continue
        }
        set name [$master getName]
        if {[string match $skip_pattern $name] || ![regexp {^(.+?)x(p?[0-9]+[a-z]*)_ASAP7_75t_([RL])$} $name -> function size vt]} {
            continue
        }
        set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        dict set used $name [list "$function $vt $pins" [expr {[$master getWidth] * [$master getHeight]}]]
    }
    set smaller [dict create]
    dict for {name info} $used {
        lassign $info group area
        set list {}
        dict for {other other_info} $used {
            lassign $other_info other_group other_area
            if {$other_group eq $group && $other_area < $area} {
                lappend list [list $other_area $other]
            }
        }
        if {[llength $list]} {
            dict set smaller $name [lmap item [lsort -real -decreasing -index 0 $list] {lindex $item 1}]
        }
    }
    return $smaller
}

# Pins that break a slew or load limit
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    set lines [regexp -all -line {\(VIOLATED\)} $text]
    if {$lines != [llength $pins]} {
        error "flow: read [llength $pins] of the $lines violations in $file"
    }
    return $pins
}

# Give each cell outside the protected ones the smallest size of its function
# that keeps the worst setup slack through it at the goal, the cells with the
# most slack first. A size that breaks a slew or load limit is taken back.
# The smaller cells keep their origin and the legalizer makes room; the
# incremental global route that the procedure opens and closes leaves the
# nets of the changed cells for the detailed route that follows.
proc recover_power_sizes {clock_ports goal skip_pattern report} {
    set block [ord::get_db_block]
    set protected [dict create]
    foreach name [power_protected_cells $clock_ports] {
        dict set protected $name 1
    }
    set smaller [smaller_masters $skip_pattern]
    set before [llength [electrical_violators $report]]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $protected $name] || [$inst isDoNotTouch] || ![dict exists $smaller $master]} {
            continue
        }
        set slack [cell_setup_slack $name]
        if {$slack < 1e30} {
            lappend candidates [list $slack $name $master]
        }
    }
    puts "flow: [dict size $protected] cells kept as they are, [llength $candidates] cells with a smaller size"
    remove_fillers
    global_route -start_incremental
    set resized [dict create]
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name master
        if {$slack < $goal} {
            break
        }
        set kept $master
        foreach size [dict get $smaller $master] {
            replace_cell [get_cells $name] $size
            if {[cell_setup_slack $name] < $goal} {
                replace_cell [get_cells $name] $kept
                break
            }
            set kept $size
        }
        if {$kept ne $master} {
            dict set resized $name $master
        }
    }
    # Take back the sizes that drive a pin over its limit
    for {set round 0} {$round < 10} {incr round} {
        set back 0
        foreach pin [electrical_violators $report] {
            set net [get_nets -of_objects [get_pins $pin]]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set name [get_full_name [get_cells -of_objects $driver]]
                if {[dict exists $resized $name]} {
                    replace_cell [get_cells $name] [dict get $resized $name]
                    dict unset resized $name
                    incr back
                }
            }
        }
        if {!$back} {
            break
        }
    }
    set after [llength [electrical_violators $report]]
    if {$after > $before} {
        error "flow: the power recovery left $after slew or load violations against $before before, see $report"
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    puts [format "flow: %d cells to a smaller size, setup WNS %.1f ps against a goal of %.1f ps, %d slew or load violations against %d before" \
        [dict size $resized] [worst_slack -max] $goal $after $before]
    return $resized
}

# On the routed and extracted wires, give the cells that the power recovery
# made smaller their size back along every path under the slack to keep,
# and route their nets again with the command 'route', which returns the
# router's markers, until no such path holds one. Returns the markers.
proc take_back_power_sizes {resized keep spef route {rounds 5}} {
    set markers 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set back {}
        foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20000 -endpoint_path_count 1 -slack_max $keep] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $resized $name] && $name ni $back} {
                    lappend back $name
                }
            }
        }
        puts [format "flow: round %d: setup WNS %.1f ps, %d smaller cells on the paths under %.1f ps" \
            $round [worst_slack -max] [llength $back] $keep]
        if {![llength $back]} {
            break
        }
        global_route -start_incremental
        foreach name $back {
            replace_cell [get_cells $name] [dict get $resized $name]
            dict unset resized $name
        }
        detailed_placement
        check_placement -verbose
        global_route -end_incremental
        set markers [{*}$route]
        if {$markers} {
            break
        }
        read_extraction $spef
    }
    puts [format "flow: %d cells keep a smaller size, setup WNS %.1f ps" [dict size $resized] [worst_slack -max]]
    return $markers
}

# The leaf buffers of the clock tree, those whose loads are all registers,
# each take the smallest of the tree's own sizes at which no register they
# drive gets a slower clock edge than the slowest such register had, nor a
# later clock than the latest one had, at the corners of the session. The
# tree's worst slew and its latest arrival so stay as built, and the change
# only brings the early leaves later. The smaller cells keep their origin
# and the legalizer makes room; the incremental global route leaves the
# nets of the changed cells for the detailed route that follows.
proc recover_clock_leaf_sizes {clock_ports sizes} {
    set block [ord::get_db_block]
    set leaves {}
    foreach name [dict keys [clock_network_cells $clock_ports]] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $sizes $master] < 0 || [$inst isDoNotTouch]} {
            continue
        }
        set sinks {}
        set leaf 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_master [[$load getInst] getMaster]
                if {![$load_master isSequential] || [string match ICG* [$load_master getName]]} {
                    set leaf 0
                }
                lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {$leaf && [llength $sinks]} {
            lappend leaves [list $name $master $sinks]
        }
    }
    set worst_slew 0.0
    set latest 0.0
    foreach leaf $leaves {
        foreach sink [lindex $leaf 2] {
            set pin [get_pins $sink]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
            set latest [expr {max($latest, [get_property $pin arrival_max])}]
        }
    }
    remove_fillers
    global_route -start_incremental
    set resized 0
    foreach leaf $leaves {
        lassign $leaf name master sinks
        set kept $master
        foreach size [lrange $sizes 0 [expr {[lsearch -exact $sizes $master] - 1}]] {
            replace_cell [get_cells $name] $size
            set fits 1
            foreach sink $sinks {
                set pin [get_pins $sink]
                if {[get_property $pin slew_max] > $worst_slew || [get_property $pin arrival_max] > $latest} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                set kept $size
                break
            }
        }
        if {$kept ne $master} {
            incr resized
        }
        replace_cell [get_cells $name] $kept
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    puts [format "flow: %d of %d clock leaf buffers to a smaller size, their registers within %.1f ps of slew and %.1f ps of arrival, setup WNS %.1f ps" \
        $resized [llength $leaves] $worst_slew $latest [worst_slack -max]]
    return $resized
}
