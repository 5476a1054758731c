# Database edits of the functional ECO

# Snapshot of every cell but fill: master, place, orientation and status
proc eco_cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

# Snapshot of every signal net: its pins with their places, and its wire
proc eco_net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set wire [$net getWire]
        set shape {}
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            set shape [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set state [$net getName] [list [lsort $pins] $shape]
    }
    return $state
}

# Names of the nets whose pins differ between two snapshots and still exist
proc eco_changed_nets {before after} {
    set changed {}
    dict for {name value} $after {
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $value 0]} {
            lappend changed $name
        }
    }
    return $changed
}

# Remove the wires of the nets given, so that the router takes them again
proc eco_unroute {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Give cells and nets that a repair added the ECO prefix
proc eco_rename_added {cells_before nets_before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] && ![string match eco_* $name]
                && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            $inst rename eco_$name
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name] && ![string match eco_* $name] && ![$net isSpecial]} {
            $net rename eco_$name
        }
    }
}

# The output pin of a one-input cell, or NULL
proc eco_single_output {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [list [lindex $inputs 0] [lindex $outputs 0]]
    }
    return {}
}

# A cell that the sweep must keep whatever it drives
proc eco_kept_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
        return 1
    }
    if {[regexp {^(TIEHI|TIELO|SDFH|DFF|ICG|DHL|DLL)} [$master getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Remove every logic cell that drives nothing, up its inputs, and return the
# names of the cells removed and of the nets that lost a pin
proc eco_sweep {nets} {
    set block [ord::get_db_block]
    set removed {}
    set touched {}
    set queue [lmap net $nets {$net getName}]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[eco_kept_cell $inst]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net
                    && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && ![$other isSpecial] && ![$iterm isOutputSignal]} {
                lappend inputs $other
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach other [lsort -unique $inputs] {
            lappend touched [$other getName]
            lappend queue [$other getName]
        }
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    set left {}
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        } else {
            lappend left $name
        }
    }
    return [list $removed $left]
}

# Centre of a cell in database units
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put each new cell at the mean centre of the placed cells on its nets,
# cells reached only through other new cells in later passes, then relax
# them among each other. Nets of more than max_pins pins are left out, so
# that clock and enable trees do not pull.
proc eco_seed {names max_pins {relax_passes 20}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set placed {}
    set pending $names
    for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
        set next {}
        set found {}
        foreach name $pending {
            set inst [$block findInst $name]
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set other_name [$neighbour getName]
                    if {$other_name eq $name} {
                        continue
                    }
                    if {[dict exists $placed $other_name]} {
                        lassign [dict get $placed $other_name] x y
                    } elseif {[lsearch -exact $names $other_name] < 0 && [$neighbour isPlaced]} {
                        lassign [eco_centre $neighbour] x y
                    } else {
                        continue
                    }
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} {
                dict set found $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            } else {
                lappend next $name
            }
        }
        set placed [dict merge $placed $found]
        set pending $next
    }
    foreach name $pending {
        dict set placed $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }

    # Relax: move each new cell to the mean of all its neighbours, new ones
    # included, so that a chain of new cells spreads between its ends
    set neighbours {}
    foreach name $names {
        set inst [$block findInst $name]
        set list {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set other_name [$neighbour getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $placed $other_name]} {
                    lappend list [list 1 $other_name]
                } elseif {[$neighbour isPlaced]} {
                    lappend list [list 0 [eco_centre $neighbour]]
                }
            }
        }
        dict set neighbours $name $list
    }
    for {set pass 0} {$pass < $relax_passes} {incr pass} {
        set moved {}
        dict for {name list} $neighbours {
            if {![llength $list]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach item $list {
                lassign $item new value
                if {$new} {
                    set value [dict get $placed $value]
                }
                lassign $value x y
                incr sum_x $x
                incr sum_y $y
            }
            dict set moved $name [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
        }
        set placed [dict merge $placed $moved]
    }
    dict for {name point} $placed {
        set inst [$block findInst $name]
        lassign $point x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    return [llength $pending]
}

# Legalize the cells named, every other cell held in its place
proc eco_legalize {movable} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact -sorted $movable [$inst getName]] >= 0} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# The flop or scan input port at the far end of a net, through one-input cells
proc eco_scan_source {net} {
    set seen {}
    while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
        lappend seen $net
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return $bterm
                }
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        set pair [eco_single_output $inst]
        if {![llength $pair]} {
            return NULL
        }
        set net [[lindex $pair 0] getNet]
    }
    return NULL
}

# Successor of every chain link: for each scan flop, the pin that takes its
# scan data next (the SI pin of the next flop, or the input of the buffer
# that drives a scan output port)
proc eco_chain_links {scan_out} {
    set block [ord::get_db_block]
    set links {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set input [$inst findITerm SI]
        set source [eco_scan_source [$input getNet]]
        if {$source ne "NULL" && [string match *dbInst* $source]} {
            dict set links [$source getName] $input
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match "$scan_out\\\[*" [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set pin $bterm
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pair [eco_single_output [$iterm getInst]]
                if {[llength $pair]} {
                    set pin [lindex $pair 0]
                }
            }
        }
        set source [eco_scan_source $net]
        if {$source ne "NULL" && [string match *dbInst* $source]} {
            dict set links [$source getName] $pin
        }
    }
    return $links
}
