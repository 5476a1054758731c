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

# The partition of each sink, or the top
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

# Largest skew between two sinks of a set: the late arrival at one less the
# early arrival at the other, less the difference of the two on the path that
# they share, which on-chip variation cannot split
proc worst_skew {members} {
    global order parent late early
    set latest [dict create]
    set earliest [dict create]
    set best -1e9
    set pair {}
    foreach node [lreverse $order] {
        if {[dict exists $members $node]} {
            dict lappend latest $node [list [dict get $late $node] $node]
            dict lappend earliest $node [list [dict get $early $node] $node]
        }
        if {![dict exists $latest $node]} {
            continue
        }

        # Keep the two latest and two earliest, from different children
        set late_list [lsort -real -decreasing -index 0 [dict get $latest $node]]
        set early_list [lsort -real -increasing -index 0 [dict get $earliest $node]]
        set credit [expr {[dict get $late $node] - [dict get $early $node]}]
        foreach high [lrange $late_list 0 1] {
            foreach low [lrange $early_list 0 1] {
                if {[lindex $high 2] eq [lindex $low 2] && [lindex $high 2] ne ""} {
                    continue
                }
                set skew [expr {[lindex $high 0] - [lindex $low 0] - $credit}]
                if {$skew > $best} {
                    set best $skew
                    set pair [list [lindex $high 1] [lindex $low 1]]
                }
            }
        }

        # Hand the extremes up, marked with the child that they came through
        if {[dict exists $parent $node]} {
            set up [dict get $parent $node]
            dict lappend latest $up [concat [lrange [lindex $late_list 0] 0 1] [list $node]]
            dict lappend earliest $up [concat [lrange [lindex $early_list 0] 0 1] [list $node]]
        }
        dict unset latest $node
        dict unset earliest $node
    }
    return [list $best $pair]
}

proc pair_text {pair} {
    lassign $pair high low
    format "%s late against %s early" [get_full_name $high] [get_full_name $low]
}

# Insertion and skew over every sink
set worst_late -1e9
set least_late 1e9
set least_early 1e9
foreach sink $sinks {
    set value [dict get $late $sink]
    if {$value > $worst_late} {
        set worst_late $value
        set latest_sink $sink
    }
    set least_late [expr {min($least_late, $value)}]
    set least_early [expr {min($least_early, [dict get $early $sink])}]
}
set every [dict create]
foreach sink $sinks {
    dict set every $sink 1
}
lassign [worst_skew $every] skew skew_pair

# The split: port to each partition clock pin, and inside each partition
set rows {}
set trunk_worst 0
set inside_worst 0
set inside_skew_worst 0
set means {}
foreach owner [concat [lmap partition $partitions {get_full_name $partition}] top] {
    set pin_late 0.0
    if {$owner ne "top"} {
        set pin_late [get_property [get_pins $owner/$clock_port] arrival_max_rise]
    }
    set members [dict create]
    set arrivals {}
    foreach sink $sinks {
        if {[dict get $level $sink] eq $owner} {
            dict set members $sink 1
            lappend arrivals [dict get $late $sink]
        }
    }
    if {![llength $arrivals]} {
        puts stderr "clock: no sink in $owner"
        exit 1
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set own_skew [lindex [worst_skew $members] 0]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend rows [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $owner [llength $arrivals] $pin_late $latest \
        [expr {$latest - $pin_late}] $own_skew $mean]
    if {$owner eq "top"} {
        set top_arrivals $arrivals
        set top_skew $own_skew
        continue
    }
    lappend means $mean
    set trunk_worst [expr {max($trunk_worst, $pin_late)}]
    set inside_worst [expr {max($inside_worst, $latest - $pin_late)}]
    set inside_skew_worst [expr {max($inside_skew_worst, $own_skew)}]
}
set top_count [llength $top_arrivals]

# Between the levels: the top's own sinks against each partition's mean sink
set level_set [concat $top_arrivals $means]
set level_skew [expr {[tcl::mathfunc::max {*}$level_set] - [tcl::mathfunc::min {*}$level_set]}]

# Report
set channel [open $prefix.rpt w]
puts $channel "Clock $clock_port at $corner, late and early derates of the constraints, ps"
puts $channel ""
puts $channel [format "%-8s %6s %8s %8s %8s %8s %8s" level sinks pin latest inside skew mean]
foreach row $rows {
    puts $channel $row
}
puts $channel ""
puts $channel [format "insertion %.1f at %s" $worst_late [get_full_name $latest_sink]]
puts $channel [format "skew %.1f, %s" $skew [pair_text $skew_pair]]
puts $channel [format "skew without the shared-path credit %.1f, late spread %.1f" [expr {$worst_late - $least_early}] [expr {$worst_late - $least_late}]]
puts $channel [format "skew between the levels %.1f" $level_skew]
puts $channel "pins that end the walk without a sink: [llength $dead_ends] [lmap pin [lrange $dead_ends 0 4] {get_full_name $pin}]"
close $channel

set channel [open $prefix.summary w]
puts $channel "corner $corner"
puts $channel "sinks [llength $sinks]"
puts $channel [format "insertion_ps %.1f" $worst_late]
puts $channel [format "skew_ps %.1f" $skew]
puts $channel [format "trunk_ps %.1f" $trunk_worst]
puts $channel [format "inside_ps %.1f" $inside_worst]
puts $channel [format "inside_skew_ps %.1f" $inside_skew_worst]
puts $channel [format "level_skew_ps %.1f" $level_skew]
close $channel

puts [format "clock: %s: %d sinks (%d of the top's own), insertion %.1f ps at %s" $corner [llength $sinks] $top_count $worst_late [get_full_name $latest_sink]]
puts [format "clock: %s: skew %.1f ps, %s" $corner $skew [pair_text $skew_pair]]
puts [format "clock: %s: port to partition pins %.1f ps (budget 300), inside a partition %.1f ps (budget 265)" $corner $trunk_worst $inside_worst]
puts [format "clock: %s: skew inside a partition %.1f ps (budget 40), between the levels %.1f ps (budget 40)" $corner $inside_skew_worst $level_skew]
if {[llength $dead_ends]} {
    puts "clock: $corner: [llength $dead_ends] clock pins lead nowhere, such as [get_full_name [lindex $dead_ends 0]]"
}

# Verdict, against the limits at the slow corner. The budgets of the split
# are reported only, since the limits bind the total.
set insertion_limit 595
set skew_limit 100
if {$corner ne "SS"} {
    puts "clock: $corner reported, the limits apply at SS"
    exit 0
}
set failures {}
if {$worst_late > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %d" $worst_late $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %d" $skew $skew_limit]
}
if {[llength $failures]} {
    puts "clock: $corner FAILED: [join $failures {, }]"
    exit 1
}
puts "clock: $corner passed, insertion at most $insertion_limit ps and skew at most $skew_limit ps"
exit 0
