# Sign-off power sources of the top

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/gcu/power_sources.tcl FEED_POINTS TOML"
    exit 2
}
lassign $argv feed_file toml_file

# Read the feed points, one a line: net, layer, x and y in microns
set channel [open $feed_file]
set points {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line net layer x y
    dict lappend points $net [format {["%s", %.3f, %.3f]} $layer $x $y]
}
close $channel
foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        puts stderr "power_sources: $feed_file has no feed point of $net"
        exit 1
    }
}

# Write them as the sources of each supply net
set channel [open $toml_file w]
puts $channel "# Feed points of the top's M9 mesh: the straps of each net under the pads"
puts $channel "# of the chip grid's bumps, on a 40 um grid of each net. Written by"
puts $channel "# flow/gcu/power_sources.tcl from the power grid stage's feed_points.txt,"
puts $channel "# so do not edit it by hand."
puts $channel ""
puts $channel "\[power\]"
dict for {net list} $points {
    puts $channel "sources.$net = \["
    puts $channel "    [join $list ",\n    "],"
    puts $channel "\]"
    puts "power_sources: $net has [llength $list] feed points"
}
close $channel
