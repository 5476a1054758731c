#!/usr/bin/env tclsh
# Timing model with one arc moved

if {[llength $argv] != 3} {
    puts stderr "usage: model_arc_fault.tcl MODEL.lib PIN DAMAGED.lib"
    exit 2
}
lassign $argv source pin target
set channel [open $source]
set text [read $channel]
close $channel

# Find the pin's setup arc and its rise table
set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
    puts stderr "fault: no pin $pin in $source"
    exit 1
}
set arc [string first "timing_type : setup_rising;" $text $start]
set table [string first "rise_constraint" $text $arc]
set open [string first "values(" $text $table]
set close [string first ");" $text $open]
if {$arc < 0 || $table < 0 || $open < 0 || $close < 0 || $close < $open} {
    puts stderr "fault: no setup arc on $pin in $source"
    exit 1
}

# Make the arc 30 ps longer, which the top would read as 30 ps less slack
set values [string range $text $open $close]
set moved [regsub -all {\-?[0-9]+(\.[0-9]+)?} $values {[format %.2f [expr {\0 + 30}]]} script]
set damaged [subst $script]
set channel [open $target w]
puts -nonewline $channel [string replace $text $open $close $damaged]
close $channel
puts "fault: moved the $moved entries of the rising setup arc of $pin by 30 ps in $target"
