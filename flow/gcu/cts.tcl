# Top-level clock tree

source flow/gcu/setup.tcl
set start [clock seconds]
open_stage 4_place
set block [ord::get_db_block]

# Find the partition clock pins, west to east
set core [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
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

# Put a trunk buffer in front of the loads given and return its output net
proc trunk_buffer {loads x y name} {
    set pins [lmap load $loads {get_pins [lindex $load 0]}]
    set inst [insert_buffer -buffer_cell $::trunk_buffer -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set output [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y]
    puts [format "cts: %s at %.2f %.2f drives %d loads" $name $x $y [llength $loads]]
    return [[$output getNet] getName]
}

# Build the trunk as an H: a root under the clock pin, a center at the
# bottom of the band, one buffer over each pair of partitions and one over
# each partition clock pin. Every branch has the same length and buffers.
set port_net [[[$block findBTerm $clock_port] getNet] getName]
set root [trunk_buffer [net_loads $port_net] $middle [expr {$core_top - $trunk_rise}] clock_root]
set center [trunk_buffer [net_loads $root] $middle $trunk_y clock_center]
set leaves {}
foreach side {west east} first {0 2} {
    set side_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
    set loads [lmap load [net_loads $center] {
        expr {($side eq "west") == ([lindex $load 1] < $middle) ? $load : [continue]}
    }]
    set half [trunk_buffer $loads $side_x $trunk_y clock_$side]
    foreach index [list $first [expr {$first + 1}]] {
        set x [lindex $pin_x $index]
        set loads [lmap load [net_loads $half] {
            expr {($index == $first) == ([lindex $load 1] < $side_x) ? $load : [continue]}
        }]
        lappend leaves [trunk_buffer $loads $x $trunk_y clock_leaf$index]
    }
}

# Hang the top's own flops and banks of each quarter on one tap next to the
# partition pin, and its clock gates on another, so that most of their clock
# path is shared with the partition's. The gates get a tap of their own
# because the trees behind them add latency that the flops' tree lacks.
set taps {}
set tap_pins {}
foreach leaf $leaves index {0 1 2 3} {
    set flops {}
    set gates {}
    foreach load [net_loads $leaf] {
        set name [lindex $load 0]
        if {$name in $partition_pins} {
            continue
        }
        if {[string match ICG* [[[$block findInst [file dirname $name]] getMaster] getName]]} {
            lappend gates $load
        } else {
            lappend flops $load
        }
    }
    set x [lindex $pin_x $index]
    set y [expr {$trunk_y + $tap_rise}]
    lappend taps [trunk_buffer $flops [expr {$x - $tap_rise}] $y clock_tap$index]
    lappend tap_pins [lindex $partition_pins $index]
    if {[llength $gates]} {
        lappend taps [trunk_buffer $gates [expr {$x + $tap_rise}] $y clock_gate_tap$index]
        lappend tap_pins [lindex $partition_pins $index]
    }
}

# Build the trees under the taps, under the clock gates that hang on them,
# and the ring_clk tree. The trunk nets are left out, so they stay as built.
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated [$net getName]
        }
    }
}
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
puts "cts: trees on [llength $taps] taps, [llength $gated] gated nets and $ring_net"
clock_tree_synthesis -clk_nets [concat $taps $gated [list $ring_net]] -buf_list $clock_buffers

# Time with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The middle of the early and late arrival of the rising clock at a pin
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrival: no rising core_clk at $pin"
    }
    expr {($early + $late) / 2}
}

# The register and bank clock pins that a net reaches through the tree
proc tree_sinks {net_name} {
    set block [ord::get_db_block]
    set sinks {}
    set nets [list [$block findNet $net_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match SDFH* [$master getName]]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(ICG|BUF|INV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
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

# Read the partition's own insertion from its timing view
set channel [open $partition_liberty]
set view [read $channel]
close $channel
if {![regexp {max_clock_tree_path;.*?values\("([-0-9.]+)"\)} $view -> inside]} {
    error "cts: the partition view gives no insertion of its own"
}
puts [format "cts: the partition's own insertion is %.1f ps" $inside]

# Delay each tap until the top's sinks on it are clocked with the flops of
# the partition beside it. Each step adds one delay buffer in front of the
# tap, until the gap is within the tolerance. A tap that is already late
# stays as it is and is reported.
foreach tap $taps pin $tap_pins {
    set sinks [tree_sinks $tap]
    set driver [[[ord::get_db_block] findNet $tap] getFirstDriverInst]
    lassign [$driver getLocation] x y
    set gap [expr {[clock_arrival $pin] + $inside - [mean_arrival $sinks]}]
    set start_gap $gap
    set steps 0
    while {$gap > $match_tolerance && $steps < $delay_limit} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$driver getName]/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        incr steps
        set gap [expr {[clock_arrival $pin] + $inside - [mean_arrival $sinks]}]
    }
    puts [format "cts: %s, %d sinks, gap %.1f ps before and %.1f ps after %d delay buffers" \
        [$driver getName] [llength $sinks] $start_gap $gap $steps]
}

# Keep the trunk and its delays as built
set trunk_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)clock_(root|center|west|east|leaf|tap|gate_tap|delay)} [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
set_dont_touch [get_cells $trunk_cells]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
report_stage 5_cts
report_checks -path_delay max -group_path_count 40 -format end > [file join $result_dir reports 5_cts.endpoints.rpt]
save_stage 5_cts
puts "flow: clock tree took [expr {[clock seconds] - $start}] s"
