# Scan chains by clock domain

# The scan flops that a clock port reaches, through clock gates, buffers
# and inverters
proc domain_flops {clock_port} {
    set block [ord::get_db_block]
    set flops {}
    set seen {}
    set nets [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set flops [$inst getName] $inst
            } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [dict values $flops]
}

# Stitch the flops of one clock domain into the chains given, by location.
# The flops are cut into slabs of equal count from west to east, one a
# chain, and each slab is run through in horizontal bands of alternating
# direction from north to south. A synchronizer's first stage is always
# followed by its own second stage, so that no chain ends on it.
proc stitch_domain {flops chains band_height first_stage second_stage} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu $band_height]

    # Pair the synchronizer stages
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
                error "stitch_domain: $base has no second stage in its domain"
            }
            lappend unit [dict get $by_name $path$second_stage$bit]
            incr pairs
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }

    # Cut into slabs from west to east, one a chain
    set units [lsort -integer -index 0 $units]
    set total [llength $flops]
    set count [llength $chains]
    set per_chain [expr {double($total) / $count}]
    set slabs {}
    set slab {}
    set taken 0
    foreach unit $units {
        lappend slab $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= $per_chain * ([llength $slabs] + 1) - 0.5 && [llength $slabs] < $count - 1} {
            lappend slabs $slab
            set slab {}
        }
    }
    lappend slabs $slab

    # Link scan_in, the flops and scan_out of each chain
    set lengths {}
    foreach chain $chains slab $slabs {
        set keyed {}
        foreach unit $slab {
            lassign $unit x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {-$row}] $along $unit]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]

        set in_term [$block findBTerm "$::scan_in\[$chain\]"]
        set out_term [$block findBTerm "$::scan_out\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "stitch_domain: no port $::scan_in\[$chain\] or $::scan_out\[$chain\]"
        }
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "$::scan_in\[$chain\]"]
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
    puts "scan: stitched chains [join $chains {, }] of [join $lengths {, }] flops, $pairs synchronizers kept in pairs"
    return $lengths
}

# Stitch the top's own chains, core_clk and ring_clk apart
proc stitch_top_chains {} {
    set core [domain_flops core_clk]
    set ring [domain_flops ring_clk]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr total
        }
    }
    puts "scan: $total scan flops, [llength $core] on core_clk, [llength $ring] on ring_clk"
    if {[llength $core] + [llength $ring] != $total} {
        error "stitch_top_chains: [expr {$total - [llength $core] - [llength $ring]}] scan flops on neither clock, or on both"
    }
    stitch_domain $core $::core_chains $::scan_band $::sync_first_stage $::sync_second_stage
    stitch_domain $ring $::ring_chains $::scan_band $::sync_first_stage $::sync_second_stage
}
