# Top-level clock tree

source flow/gcu/setup.tcl
source flow/common/clock.tcl
set start [clock seconds]
set timing_corners $repair_corners
open_stage 4_place
set block [ord::get_db_block]

# Find the partition clock pins, west to east, and the middle of the row
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set partition_pins {}
set pin_x {}
set band_bottom 0
foreach inst [instances_of $partition] {
    set iterm [$inst findITerm $clock_port]
    set box [$iterm getBBox]
    lappend partition_pins "[$inst getName]/$clock_port"
    lappend pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
}
set trunk_y [expr {$band_bottom + $trunk_rise}]
set middle [expr {[tcl::mathop::+ {*}$pin_x] / 4.0}]

# The loads of a net, each with its x in microns
proc net_loads {net_name} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x]
    }
    return $loads
}

# Put a buffer in front of the loads given and return its output net
proc clock_buffer {master loads x y name} {
    set pins [lmap load $loads {get_pins [lindex $load 0]}]
    set inst [insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set output [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y]
    return [[$output getNet] getName]
}

# Take the banks' clock pins off the clock until the register tree stands
set bank_pins [detach_macro_clocks $bank_clock_pins]

# Build the trunk as an H: a root under the clock pin, a center at the
# bottom of the band, one buffer over each pair of partitions and one over
# each partition clock pin. Every branch has the same length and buffers.
set port_net [[[$block findBTerm $clock_port] getNet] getName]
set root [clock_buffer $trunk_buffer [net_loads $port_net] $middle [expr {$core_top - $trunk_rise}] clock_root]
set center [clock_buffer $trunk_buffer [net_loads $root] $middle $trunk_y clock_center]
set leaves {}
foreach side {west east} first {0 2} {
    set side_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
    set loads [lmap load [net_loads $center] {
        expr {($side eq "west") == ([lindex $load 1] < $middle) ? $load : [continue]}
    }]
    set half [clock_buffer $trunk_buffer $loads $side_x $trunk_y clock_$side]
    foreach index [list $first [expr {$first + 1}]] {
        set loads [lmap load [net_loads $half] {
            expr {($index == $first) == ([lindex $load 1] < $side_x) ? $load : [continue]}
        }]
        lappend leaves [clock_buffer $trunk_buffer $loads [lindex $pin_x $index] $trunk_y clock_leaf$index]
    }
}
puts "cts: trunk of [expr {3 + [llength $leaves]}] buffers to [join $partition_pins {, }]"

# Hang the top's own flops and clock gates of each quarter on a tap beside
# the partition pin, so that most of their clock path is shared with the
# partition's
set taps {}
foreach leaf $leaves index {0 1 2 3} {
    set loads [lmap load [net_loads $leaf] {
        expr {[lindex $load 0] in $partition_pins ? [continue] : $load}
    }]
    set x [expr {[lindex $pin_x $index] - $tap_rise}]
    lappend taps [clock_buffer $trunk_buffer $loads $x [expr {$trunk_y + $tap_rise}] clock_tap$index]
    puts "cts: tap $index drives [llength $loads] sinks"
}

# Build the trees behind the clock gates first. The trees under the taps
# are built next and balance each gate with the latency behind it.
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated [$net getName]
        }
    }
}
puts "cts: trees behind [llength $gated] clock gates"
clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffers
puts "cts: trees under [llength $taps] taps"
clock_tree_synthesis -clk_nets $taps -buf_list $clock_buffers
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets [list $ring_net] -buf_list $clock_buffers

# Clock the banks from the register tree
attach_macro_clocks $bank_pins $clock_port $bank_clock_buffer
detailed_placement
puts "flow: trees built after [expr {[clock seconds] - $start}] s"

# Time with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The middle of the early and late arrival of the rising clock at a pin, at
# the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "clock_arrival: no rising clock at $pin"
    }
    expr {($early + $late) / 2}
}

# Walk a tree down from one net, breadth first, through the cells whose
# master matches a pattern and whose name does not match skip. Return each
# net reached with its loads where the walk stops.
proc tree_walk {net_name through {skip ""}} {
    set walk {}
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set ends {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp $through [[$inst getMaster] getName]] || [string match $skip [$inst getName]]} {
                lappend ends $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        lappend walk $net $ends
    }
    return $walk
}

# The register and macro clock pins that a net reaches through the tree
proc tree_sinks {net_name} {
    set sinks {}
    foreach {net ends} [tree_walk $net_name {^(ICG|BUF|INV)}] {
        foreach iterm $ends {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match SDFH* [$master getName]]} {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# The mean arrival at up to sample_count of the pins given
proc mean_arrival {pins} {
    set step [expr {max(1, [llength $pins] / $::sample_count)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [clock_arrival [lindex $pins $index]]}]
        incr count
    }
    expr {$sum / $count}
}

# Read the partition's own insertion at the slew that the trunk gives it
set slew [get_property [get_pins [lindex $partition_pins 0]] slew_max_rise]
lassign [partition_insertion SS $slew] inside_early inside_late
set inside [expr {($inside_early + $inside_late) / 2}]
puts [format "cts: the partition's flops are clocked %.1f to %.1f ps after its pin at a slew of %.1f ps" \
    $inside_early $inside_late $slew]

# Delay each tap until the top's sinks on it are clocked with the flops of
# the partition beside it. Each step adds one delay buffer in front of the
# load pins given, and a step that takes the mean arrival further from the
# target is taken back. A tap that is already late stays as it is and is
# reported.
proc delay_to {name pins target sinks} {
    set location [lindex [[[ord::get_db_block] findInst [file dirname [lindex $pins 0]]] getLocation]]
    set location [lmap value $location {ord::dbu_to_microns $value}]
    set gap [expr {$target - [mean_arrival $sinks]}]
    set start_gap $gap
    set steps 0
    while {$gap > 0 && $steps < $::delay_limit} {
        set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pins] \
            -location $location -buffer_name clock_delay -net_name clock_delay]
        estimate_parasitics -placement
        set next [expr {$target - [mean_arrival $sinks]}]
        if {abs($next) >= abs($gap)} {
            remove_buffers [list $buffer]
            estimate_parasitics -placement
            break
        }
        set gap $next
        incr steps
    }
    puts [format "cts: %s, %d sinks, gap %.1f ps before and %.1f ps after %d delay buffers" \
        $name [llength $sinks] $start_gap $gap $steps]
}
set core_sinks {}
foreach tap $taps pin $partition_pins {
    set sinks [tree_sinks $tap]
    lappend core_sinks {*}$sinks
    set driver [[$block findNet $tap] getFirstDriverInst]
    delay_to [$driver getName] [list [$driver getName]/A] [expr {[clock_arrival $pin] + $inside}] $sinks
}

# The buffers of a tree that drive sinks, each with the sinks behind it
proc tree_leaves {net_name} {
    set leaves {}
    foreach {net ends} [tree_walk $net_name {^(BUF|INV)} macro_clock_buffer_*] {
        set driver [$net getFirstDriverInst]
        if {[llength $ends] && $driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            lappend leaves [list [$driver getName] [tree_sinks [$net getName]]]
        }
    }
    return $leaves
}

# Delay each leaf of a tap whose sinks are clocked early. A tap's tree
# spreads over the band and, at the west end, the column, and its leaves
# part by up to 60 ps, which the mean of the tap alone leaves in place.
foreach tap $taps pin $partition_pins {
    set target [expr {[clock_arrival $pin] + $inside}]
    set delayed 0
    foreach leaf [tree_leaves $tap] {
        lassign $leaf name sinks
        if {[llength $sinks] == 0 || $target - [mean_arrival $sinks] <= $match_tolerance / 2} {
            continue
        }
        delay_to $name [list $name/A] $target $sinks
        incr delayed
    }
    puts "cts: $delayed early leaves of $tap delayed"
}

# Feed each bank's clock buffer from higher up the register tree while that
# brings the bank closer to the flops. The two clock pins of a bank load a
# buffer several times more than a leaf of flops does, so a buffer at the
# leaves' level clocks the bank late. The taps stay out of reach.
set flop_target [mean_arrival [lsearch -all -inline -glob $core_sinks */CLK]]
foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set pin [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }] 0]
    set gap [expr {[clock_arrival $pin] - $flop_target}]
    set start_gap $gap
    set steps 0
    while {$gap > $match_tolerance / 2} {
        set feed [$input getNet]
        set parent [$feed getFirstDriverInst]
        if {$parent eq "NULL" || [string match clock_* [$parent getName]] || [$parent findITerm A] eq "NULL"} {
            break
        }
        $input disconnect
        $input connect [[$parent findITerm A] getNet]
        estimate_parasitics -placement
        set next [expr {[clock_arrival $pin] - $flop_target}]
        if {abs($next) >= abs($gap)} {
            $input disconnect
            $input connect $feed
            estimate_parasitics -placement
            break
        }
        set gap $next
        incr steps
    }
    puts [format "cts: %s %.1f ps from the flops before and %.1f ps after %d steps up the tree" \
        [$inst getName] $start_gap $gap $steps]
}

# Delay the ring_clk tree to the core_clk sinks. Shift mode clocks both
# trees from one scan clock, and the paths between the two domains would
# otherwise miss hold by the difference.
set ring_loads [lmap load [net_loads $ring_net] {lindex $load 0}]
delay_to ring_clk $ring_loads $flop_target [tree_sinks $ring_net]

# Keep the trunk, taps and delays as built
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)(clock_(root|center|west|east|leaf|tap|delay)|macro_clock_buffer)} [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
set_dont_touch [get_cells $trunk_cells]

# Keep their nets too, since a slew repair that buffers one half of the
# trunk clocks two partitions 36 ps after the other two
set trunk_nets [lmap name $trunk_cells {
    [[[$block findInst $name] findITerm Y] getNet] getName
}]
set_dont_touch [get_nets $trunk_nets]
detailed_placement
estimate_parasitics -placement
report_stage 5_cts_tree
puts "flow: trees matched after [expr {[clock seconds] - $start}] s"

# Repair setup, then hold with margin, at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
puts "flow: repaired after [expr {[clock seconds] - $start}] s"

# Check and report
check_supplies
estimate_parasitics -placement
check_top_constraints
set bank_pin_names [lmap iterm $bank_pins {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
foreach corner $timing_corners {
    report_insertion core_clk $corner $bank_pin_names [file join $result_dir reports 5_cts.insertion_$corner.rpt]
    report_hierarchy_insertion $corner [file join $result_dir reports 5_cts.hierarchy_$corner.rpt]
}
report_stage 5_cts
report_corners 5_cts $timing_corners
report_checks -path_delay max -group_path_count 40 -format end > [file join $result_dir reports 5_cts.endpoints.rpt]
save_stage 5_cts
puts "flow: clock tree took [expr {[clock seconds] - $start}] s"
