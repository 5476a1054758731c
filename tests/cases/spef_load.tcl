#!/usr/bin/env tclsh
# Extra load on one net of a SPEF

# Add a capacitance to the first node of one net, as a long detour of its
# wire would, so that the timing checks must see a slow path or a late
# clock branch
if {[llength $argv] != 4} {
    puts stderr "usage: spef_load.tcl IN.spef OUT.spef NET PICOFARADS"
    exit 2
}
lassign $argv source target net_name extra
if {![file exists $source]} {
    puts stderr "fault: $source does not exist"
    exit 2
}

# Read the file and find the net's index in the name map
set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set index ""
set unit 1.0
foreach line $lines {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
        set unit [expr {$scale * [dict get {PF 1.0 FF 0.001} [string toupper $name]]}]
    }
    if {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name] && [string map {\\ {}} $name] eq $net_name} {
        set index $key
        break
    }
}
if {$index eq ""} {
    puts stderr "fault: no net $net_name in $source"
    exit 1
}

# Raise the net's total and its first capacitance
set added [expr {$extra / $unit}]
set state outside
set done 0
set output {}
foreach line $lines {
    if {$state eq "outside" && [regexp "^\\*D_NET\\s+[string map {* \\*} $index]\\s+(\\S+)" $line -> total]} {
        set line "*D_NET $index [expr {$total + $added}]"
        set state net
    } elseif {$state eq "net" && [string match *CAP* $line]} {
        set state cap
    } elseif {$state eq "cap" && [regexp {^(\d+)\s+(\S+)\s+(\S+)$} $line -> number node value]} {
        set line "$number $node [expr {$value + $added}]"
        set state outside
        set done 1
    }
    lappend output $line
}
if {!$done} {
    puts stderr "fault: $net_name ($index) has no capacitance section"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts "fault: added $extra pF to $net_name in $target"
