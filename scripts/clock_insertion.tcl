# Clock insertion and skew across the hierarchy

foreach name {CORNER TOP TOP_NETLIST TOP_SPEF PARTITION CHAN_NETLIST CHAN_SPEF OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "clock: set CORNER, TOP, TOP_NETLIST, TOP_SPEF, PARTITION, CHAN_NETLIST, CHAN_SPEF and OUT"
        exit 2
    }
}
set corner $env(CORNER)
set clock_port core_clk
set sdc_file constraints/$env(TOP)_func.sdc
foreach file [list $env(TOP_NETLIST) $env(TOP_SPEF) $env(CHAN_NETLIST) $env(CHAN_SPEF) $sdc_file] {
    if {![file exists $file]} {
        puts stderr "clock: $file does not exist"
        exit 2
    }
}
file mkdir $env(OUT)
set prefix [file join $env(OUT) $corner]

# Link both levels flat, read their parasitics and propagate the clocks
source flow/common/library.tcl
read_kit_liberty [list $corner]
read_verilog $env(CHAN_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design $env(TOP)
set partitions [get_cells -quiet -filter "ref_name == $env(PARTITION)" *]
if {![llength $partitions]} {
    puts stderr "clock: $env(TOP) holds no instance of $env(PARTITION)"
    exit 1
}
read_spef $env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $env(CHAN_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_file

# The arrival of the rising clock edge at a pin, late or early, for the
# transition that the pin sees after the inverters on the way
proc arrival {pin side inverted} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    set value [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $value]} {
        error "clock: no $side arrival at [get_full_name $pin]"
    }
    return $value
}

# The leaf pins that a net drives, through the partition pins that it meets.
# The walk of the fanout stops at a hierarchical pin, so the net inside,
# which has the port's name, is followed by hand.
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {[llength $inner]} {
                lappend loads {*}[net_loads $inner]
            }
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Walk the clock network from the port, over one net or one cell at a time.
# A flop or macro clock pin ends a branch, and every other pin is passed on
# through its cell.
set port [get_ports $clock_port]
set parent [dict create]
set inverted [dict create $port 0]
set sinks {}
set dead_ends {}
set queue [list $port]
set order {}
while {[llength $queue]} {
    set queue [lassign $queue node]
    lappend order $node
    if {$node eq $port} {
        set next_pins [net_loads [get_nets -of_objects $port]]
    } elseif {[get_property $node direction] eq "input"} {
        set next_pins [lsearch -all -inline -not -exact [get_fanout -from $node -pin_levels 1] $node]
    } else {
        set next_pins [net_loads [get_nets -of_objects $node]]
    }
    if {![llength $next_pins]} {
        lappend dead_ends $node
    }
    set sense [dict get $inverted $node]
    if {$node ne $port && [get_property $node direction] eq "input" && [string match INV* [get_property [get_cells -of_objects $node] ref_name]]} {
        set sense [expr {!$sense}]
    }
    foreach next $next_pins {
        if {[dict exists $parent $next]} {
            continue
        }
        dict set parent $next $node
        dict set inverted $next $sense
        set master [get_property [get_cells -of_objects $next] ref_name]
        if {[get_property $next direction] eq "input" && ([string match fakeregfile_* $master] \
                || ([get_property $next is_register_clock] && ![string match ICG* $master]))} {
            lappend sinks $next
            lappend order $next
        } else {
            lappend queue $next
        }
    }
}
if {![llength $sinks]} {
    puts stderr "clock: $clock_port reaches no flop or macro clock pin"
    exit 1
}

# Late and early arrival at every pin of the network
set late [dict create]
set early [dict create]
foreach node $order {
    set sense [dict get $inverted $node]
    dict set late $node [arrival $node max $sense]
    dict set early $node [arrival $node min $sense]
}

# The partition copy of each sink, or the top
set level [dict create]
foreach sink $sinks {
    set name [get_full_name $sink]
    set owner top
    foreach partition $partitions {
        if {[string first "[get_full_name $partition]/" $name] == 0} {
            set owner [get_full_name $partition]
        }
    }
    dict set level $sink $owner
}

# Midway arrival at every sink, the latency that the sign-off timing counts
set midway [dict create]
foreach sink $sinks {
    dict set midway $sink [expr {([dict get $late $sink] + [dict get $early $sink]) / 2.0}]
}

# The class of a pair of sinks by where they lie
proc pair_class {first second} {
    if {$first eq "top" && $second eq "top"} {
        return top
    }
    if {$first eq "top" || $second eq "top"} {
        return level
    }
    if {$first eq $second} {
        return inside
    }
    return across
}
set classes {inside across level top}

# Largest skew of each class of pairs: the late arrival at one sink less the
# early arrival at the other, less the difference of the two on the path that
# they share, which on-chip variation cannot split. Each sink's arrivals are
# first lowered by its offset. One pass over the tree keeps, for every owner,
# the two latest and two earliest sinks below a pin from different children.
proc worst_skew {offset} {
    global order parent late early level sinks classes
    set members [dict create]
    foreach sink $sinks {
        dict set members $sink 1
    }
    set latest [dict create]
    set earliest [dict create]
    foreach class $classes {
        dict set best $class [list -1e9 {}]
    }
    foreach node [lreverse $order] {
        if {[dict exists $members $node]} {
            set owner [dict get $level $node]
            set shift [dict get $offset $node]
            dict set latest $node $owner [list [list [expr {[dict get $late $node] - $shift}] $node $node]]
            dict set earliest $node $owner [list [list [expr {[dict get $early $node] - $shift}] $node $node]]
        }
        if {![dict exists $latest $node]} {
            continue
        }
        set late_by [dict map {owner entries} [dict get $latest $node] {lrange [lsort -real -decreasing -index 0 $entries] 0 1}]
        set early_by [dict map {owner entries} [dict get $earliest $node] {lrange [lsort -real -increasing -index 0 $entries] 0 1}]
        set credit [expr {[dict get $late $node] - [dict get $early $node]}]

        # Pair the extremes of every two owners, never two from one child
        dict for {high_owner highs} $late_by {
            dict for {low_owner lows} $early_by {
                set class [pair_class $high_owner $low_owner]
                foreach high $highs {
                    foreach low $lows {
                        if {[lindex $high 2] eq [lindex $low 2]} {
                            continue
                        }
                        set skew [expr {[lindex $high 0] - [lindex $low 0] - $credit}]
                        if {$skew > [lindex [dict get $best $class] 0]} {
                            dict set best $class [list $skew [list [lindex $high 1] [lindex $low 1] $node]]
                        }
                    }
                }
            }
        }

        # Hand each owner's extremes up, marked with the child they came through
        if {[dict exists $parent $node]} {
            set up [dict get $parent $node]
            dict for {owner highs} $late_by {
                dict update latest $up entries {
                    dict lappend entries $owner [lreplace [lindex $highs 0] 2 2 $node]
                }
            }
            dict for {owner lows} $early_by {
                dict update earliest $up entries {
                    dict lappend entries $owner [lreplace [lindex $lows 0] 2 2 $node]
                }
            }
        }
        dict unset latest $node
        dict unset earliest $node
    }
    return $best
}

# The worst of all classes
proc worst_of {best} {
    set found [list -1e9 {}]
    dict for {class entry} $best {
        if {[lindex $entry 0] > [lindex $found 0]} {
            set found $entry
        }
    }
    return $found
}

proc pair_text {pair} {
    lassign $pair high low node
    if {$high eq ""} {
        return "no such pair"
    }
    format "%s late against %s early, apart from %s" [get_full_name $high] [get_full_name $low] [get_full_name $node]
}

# Insertion over every sink
set worst_late -1e9
foreach sink $sinks {
    set value [dict get $late $sink]
    if {$value > $worst_late} {
        set worst_late $value
        set latest_sink $sink
    }
}

# Skew over every pair, with the derates
set none [dict create]
foreach sink $sinks {
    dict set none $sink 0.0
}
set derated [worst_skew $none]
lassign [worst_of $derated] skew skew_pair

# Each partition copy from its clock pin: insertion, the spread of the
# midway arrivals over its sinks, which is its own tree's figure, and the
# spread without the credit for its common path, the latest late insertion
# from the pin less the earliest early one
set rows {}
set trunk_worst 0
set inside_worst 0
set tree_worst 0
set tree_copy ""
set uncredited_worst 0
set uncredited_copy ""
set mean [dict create]
foreach owner [concat [lmap partition $partitions {get_full_name $partition}] top] {
    set pin_late 0.0
    set pin_early 0.0
    if {$owner ne "top"} {
        set pin_late [get_property [get_pins $owner/$clock_port] arrival_max_rise]
        set pin_early [get_property [get_pins $owner/$clock_port] arrival_min_rise]
    }
    set arrivals {}
    set earliest {}
    set middles {}
    foreach sink $sinks {
        if {[dict get $level $sink] eq $owner} {
            lappend arrivals [dict get $late $sink]
            lappend earliest [dict get $early $sink]
            lappend middles [dict get $midway $sink]
        }
    }
    if {![llength $arrivals]} {
        puts stderr "clock: no sink in $owner"
        exit 1
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set uncredited [expr {$latest - $pin_late - ([tcl::mathfunc::min {*}$earliest] - $pin_early)}]
    dict set mean $owner [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    lappend rows [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $owner [llength $arrivals] $pin_late $latest \
        [expr {$latest - $pin_late}] $spread $uncredited [dict get $mean $owner]]
    if {$owner eq "top"} {
        set top_count [llength $arrivals]
        set top_spread $spread
        continue
    }
    set trunk_worst [expr {max($trunk_worst, $pin_late)}]
    set inside_worst [expr {max($inside_worst, $latest - $pin_late)}]
    if {$spread > $tree_worst} {
        set tree_worst $spread
        set tree_copy $owner
    }
    if {$uncredited > $uncredited_worst} {
        set uncredited_worst $uncredited
        set uncredited_copy $owner
    }
}

# The hierarchy's figure: every pair again, with each partition sink moved to
# its copy's mean midway arrival, so that what the partition trees spread
# among their own sinks is left out and every derate stays in
set deviation [dict create]
foreach sink $sinks {
    set owner [dict get $level $sink]
    set shift 0.0
    if {$owner ne "top"} {
        set shift [expr {[dict get $midway $sink] - [dict get $mean $owner]}]
    }
    dict set deviation $sink $shift
}
set hierarchy [worst_skew $deviation]
lassign [worst_of $hierarchy] hierarchy_skew hierarchy_pair

# Report
set titles {inside "inside one partition copy" across "across two copies" level "top against a partition" top "among the top's own sinks"}
set tree_target 40
set tree_verdict [expr {$tree_worst > $tree_target ? "over" : "within"}]
set hierarchy_pairs "every pair of sinks, derated, less the shared path, with each partition sink moved to its copy's mean midway arrival"
set channel [open $prefix.rpt w]
puts $channel "Clock $clock_port at $corner, late and early derates of the constraints, ps"
puts $channel ""
puts $channel [format "%-8s %6s %8s %8s %8s %8s %8s %8s" level sinks pin latest inside spread uncredit midway]
foreach row $rows {
    puts $channel $row
}
puts $channel ""
puts $channel [format "insertion %.1f at %s" $worst_late [get_full_name $latest_sink]]
puts $channel [format "skew %.1f over every pair of sinks, %s" $skew [pair_text $skew_pair]]
puts $channel [format "partition tree %.1f in %s, the largest spread of midway arrivals in one copy, %s the partition's %d ps target" \
    $tree_worst $tree_copy $tree_verdict $tree_target]
puts $channel [format "partition spread without the common-path credit %.1f in %s, late insertion from the pin less early" \
    $uncredited_worst $uncredited_copy]
puts $channel [format "hierarchy %.1f over %s, %s" $hierarchy_skew $hierarchy_pairs [pair_text $hierarchy_pair]]
puts $channel ""
puts $channel [format "%-28s %8s %8s" "pairs" skew hierarchy]
foreach class $classes {
    puts $channel [format "%-28s %8.1f %8.1f" [dict get $titles $class] [lindex [dict get $derated $class] 0] [lindex [dict get $hierarchy $class] 0]]
}
puts $channel ""
foreach class $classes {
    puts $channel [format "worst skew %s: %s" [dict get $titles $class] [pair_text [lindex [dict get $derated $class] 1]]]
}
foreach class $classes {
    puts $channel [format "worst hierarchy %s: %s" [dict get $titles $class] [pair_text [lindex [dict get $hierarchy $class] 1]]]
}
puts $channel "pins that end the walk without a sink: [llength $dead_ends] [lmap pin [lrange $dead_ends 0 4] {get_full_name $pin}]"
close $channel

set channel [open $prefix.summary w]
puts $channel "corner $corner"
puts $channel "sinks [llength $sinks]"
puts $channel [format "insertion_ps %.1f" $worst_late]
puts $channel [format "skew_ps %.1f" $skew]
puts $channel [format "trunk_ps %.1f" $trunk_worst]
puts $channel [format "inside_ps %.1f" $inside_worst]
puts $channel [format "partition_tree_ps %.1f" $tree_worst]
puts $channel [format "partition_uncredited_ps %.1f" $uncredited_worst]
puts $channel [format "hierarchy_skew_ps %.1f" $hierarchy_skew]
foreach class $classes {
    puts $channel [format "skew_${class}_ps %.1f" [lindex [dict get $derated $class] 0]]
}
close $channel

puts [format "clock: %s: %d sinks (%d of the top's own), insertion %.1f ps at %s" $corner [llength $sinks] $top_count $worst_late [get_full_name $latest_sink]]
puts [format "clock: %s: skew %.1f ps over every pair of sinks, %s" $corner $skew [pair_text $skew_pair]]
puts [format "clock: %s: port to partition pins %.1f ps (budget 300), inside a partition %.1f ps (budget 265)" $corner $trunk_worst $inside_worst]
puts [format "clock: %s: partition tree %.1f ps in %s, %s the partition's %d ps target" $corner $tree_worst $tree_copy $tree_verdict $tree_target]
puts [format "clock: %s: partition spread without the common-path credit %.1f ps in %s, reported only" $corner $uncredited_worst $uncredited_copy]
puts [format "clock: %s: hierarchy %.1f ps over %s, %s, reported only" $corner $hierarchy_skew $hierarchy_pairs [pair_text $hierarchy_pair]]
if {[llength $dead_ends]} {
    puts "clock: $corner: [llength $dead_ends] clock pins lead nowhere, such as [get_full_name [lindex $dead_ends 0]]"
}

# Verdict. The skew limit binds the whole tree at every corner, and the
# insertion cap holds at SS, where it is specified.
set insertion_limit 595
set skew_limit 100
set failures {}
if {$corner eq "SS" && $worst_late > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %d" $worst_late $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %d" $skew $skew_limit]
}
if {[llength $failures]} {
    puts "clock: $corner FAILED: [join $failures {, }]"
    exit 1
}
if {$corner eq "SS"} {
    puts "clock: $corner passed, insertion at most $insertion_limit ps and skew at most $skew_limit ps"
} else {
    puts "clock: $corner passed, skew at most $skew_limit ps, the insertion cap applies at SS"
}
exit 0
