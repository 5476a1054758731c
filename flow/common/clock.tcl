# Clock tree helpers

# Take the clock pins of every macro off their nets and return them. The tree
# builder would otherwise give the macros a tree of their own, clocked apart
# from the flops that talk to them.
proc detach_macro_clocks {pin_names} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name $pin_names {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend detached $iterm
            $iterm disconnect
        }
    }
    puts "clock: took [llength $detached] macro clock pins off their nets"
    return $detached
}

# The centre of a pin, in database units
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets of a clock's tree that drive flops directly, found from the port
# through buffers alone, so that gated branches are left out
proc register_leaf_nets {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set leaves {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                incr flops
            }
        }
        if {$flops && [$net getName] ne [[[$block findBTerm $port] getNet] getName]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Give each macro a clock buffer of its own, fed from the net above the leaf
# of the register tree nearest to it, so that the macro is clocked with the
# flops there. Its clock pins would load a leaf several times over and delay
# the flops on it.
proc attach_macro_clocks {iterms port buffer_master} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [register_leaf_nets $port] {
        set driver [$net getFirstDriverInst]
        lappend leaves [list $driver {*}[iterm_centre [$driver findITerm Y]]]
    }
    if {![llength $leaves]} {
        error "attach_macro_clocks: $port has no buffered register leaves"
    }
    set macros {}
    foreach iterm $iterms {
        dict lappend macros [$iterm getInst] $iterm
    }
    set index 0
    dict for {macro pins} $macros {
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [iterm_centre $iterm] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]

        # Find the nearest leaf buffer and the net that feeds it
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf driver leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        set feed [[$best findITerm A] getNet]

        # Add a buffer like it beside the macro's clock pins
        set name macro_clock_buffer_$index
        set master [[ord::get_db] findMaster $buffer_master]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s clocked by %s (%s) on %s, beside leaf %s %.1f um away" [$macro getName] \
            $name $buffer_master [$feed getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        incr index
    }
}

# Clock arrival at every register clock pin of a clock and at the macro clock
# pins given, early and late at the rising edge, at one corner of the session
proc report_insertion {clock corner macro_pins file} {
    set early_least ""
    set late_most ""
    set late_least ""
    set count 0
    set channel [open $file w]
    set pins [concat [all_registers -clock_pins -rise_clock $clock] [get_pins $macro_pins]]
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            continue
        }
        puts $channel [format "%-60s %7.1f %7.1f" [get_full_name $pin] $early $late]
        if {$early_least eq "" || $early < $early_least} {
            set early_least $early
        }
        if {$late_most eq "" || $late > $late_most} {
            set late_most $late
        }
        if {$late_least eq "" || $late < $late_least} {
            set late_least $late
        }
        incr count
    }
    close $channel
    if {!$count} {
        error "report_insertion: no clock pin of $clock has a rising arrival"
    }
    puts [format "clock: %s at %s, %d pins, late insertion %.1f to %.1f ps, early from %.1f ps, late spread %.1f ps" \
        $clock $corner $count $late_least $late_most $early_least [expr {$late_most - $late_least}]]
    list $late_least $late_most $early_least
}
