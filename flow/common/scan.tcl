# Scan insertion by database edits

# Swap every plain rising-edge flop for its scan twin. Both keep the same
# drive, and SDFHx* has only QN, like DFFHQNx*.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} $master -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan_swap: no scan twin for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set scan [odb::dbInst_create $block $twin "${name}__scan"]
        odb::dbInst_destroy $inst
        $scan rename $name
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: swapped $swapped flops for scan flops"
    return $swapped
}

# Remove a driver that no longer drives anything, and so on up its inputs
proc scan_remove_dead {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                scan_remove_dead [$iterm getInst]
            }
        }
    }
}

# A net on the pin, made if the pin has none
proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch scan flops into chains by location: every scan flop of the block,
# or the flops given, into the chains first_chain onward. The flops are cut
# into slabs of equal count, one slab a chain, from north to south or from
# west to east, and each slab is run through along horizontal bands that
# alternate in direction, from north to south. A synchronizer's first stage
# is always followed by its own second stage, so that no chain ends on it
# and it feeds nothing but that stage.
proc scan_stitch {scan_in scan_out chains band_height first_stage second_stage {flops {}} {first_chain 0} {slabs north}} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $band_height]

    # Collect the scan flops, pairing synchronizer stages
    if {![llength $flops]} {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
    }
    set by_name {}
    foreach inst $flops {
        set base [regsub {\$.*$} [string map {\\ {}} [$inst getName]] ""]
        dict set by_name $base $inst
    }
    set first_pattern "^(.+\[./\])${first_stage}(\\\[\[0-9\]+\\\])?\$"
    set second_pattern "^(.+\[./\])${second_stage}(\\\[\[0-9\]+\\\])?\$"
    set units {}
    set pairs 0
    dict for {base inst} $by_name {
        if {[regexp $second_pattern $base -> path bit] && [dict exists $by_name $path$first_stage$bit]} {
            continue
        }
        set unit [list $inst]
        if {[regexp $first_pattern $base -> path bit]} {
            if {![dict exists $by_name $path$second_stage$bit]} {
                error "scan_stitch: $base has no second stage among the flops"
            }
            lappend unit [dict get $by_name $path$second_stage$bit]
            incr pairs
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }
    set total [dict size $by_name]
    puts "scan: $total scan flops in [llength $units] units"

    # Cut the flops into slabs, one a chain
    if {$slabs eq "north"} {
        set units [lsort -integer -decreasing -index 1 $units]
    } else {
        set units [lsort -integer -index 0 $units]
    }
    set per_chain [expr {double($total) / $chains}]
    set cut {}
    set slab {}
    set count 0
    foreach unit $units {
        lappend slab $unit
        incr count [llength [lindex $unit 2]]
        if {$count >= $per_chain * ([llength $cut] + 1) - 0.5 && [llength $cut] < $chains - 1} {
            lappend cut $slab
            set slab {}
        }
    }
    lappend cut $slab

    # Order each slab along bands of alternating direction
    set lengths {}
    set numbers {}
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first_chain + $index}]
        lappend numbers $chain
        set keyed {}
        foreach unit [lindex $cut $index] {
            lassign $unit x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {-$row}] $along $unit]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]

        # Link scan_in, the flops and scan_out
        set in_term [$block findBTerm "$scan_in\[$chain\]"]
        set out_term [$block findBTerm "$scan_out\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan_stitch: no port $scan_in\[$chain\] or $scan_out\[$chain\]"
        }
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$scan_in\[$chain\]"]
            $in_term connect $previous
        }
        set length 0
        foreach item $keyed {
            foreach inst [lindex $item 2 2] {
                set input [$inst findITerm SI]
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect $previous
                set previous [scan_net_of [$inst findITerm QN] "[$inst getName]__scan_out"]
                incr length
            }
        }

        # Hand the port from its tie-off to the last flop
        set old [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    scan_remove_dead [$iterm getInst]
                }
            }
        }
        lappend lengths $length
    }
    puts "scan: stitched chains [join $numbers {, }] of [join $lengths {, }] flops, $pairs synchronizers kept in pairs"
    return $lengths
}
