# Core utilization, channels and outline of a layout

foreach name {DESIGN STAGE DEF OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "size: set DESIGN, STAGE, DEF and OUT"
        exit 2
    }
}
set design $env(DESIGN)
set stage $env(STAGE)
set extra_lef [expr {[info exists env(EXTRA_LEF)] ? $env(EXTRA_LEF) : ""}]
foreach file [concat [list $env(DEF)] $extra_lef] {
    if {![file exists $file]} {
        puts stderr "size: $file does not exist"
        exit 2
    }
}
file mkdir $env(OUT)

# Read the kit, the hardened blocks' abstracts and the layout
source flow/common/library.tcl
read_kit_lef
foreach lef $extra_lef {
    read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [area $core]
if {$core_area <= 0} {
    puts stderr "size: $env(DEF) has no rows, so no core"
    exit 1
}

# Cells, taps and macros over the core area. Fill and decap cells only
# occupy space left over, so they stay out of the figure.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $size}]
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set fill_area [expr {$fill_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
        incr cells
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set channel [open [file join $env(OUT) ${design}_$stage.summary] w]
puts $channel "design $design"
puts $channel "stage $stage"
puts $channel [format "die_width_um %.3f" $die_width]
puts $channel [format "die_height_um %.3f" $die_height]
puts $channel [format "die_area_um2 %.1f" [area $die]]
puts $channel [format "aspect %.3f" [expr {$die_width / $die_height}]]
puts $channel [format "core_width_um %.3f" [microns [$core dx]]]
puts $channel [format "core_height_um %.3f" [microns [$core dy]]]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "cells %d" $cells]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "tap_area_um2 %.1f" $tap_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "fill_area_um2 %.1f" $fill_area]
puts $channel [format "utilization_pct %.2f" $utilization]

puts [format "size: %s %s: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2)" $design $stage \
    $die_width $die_height [area $die] [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "size: %s %s: %d cells %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2, utilization %.2f%%" \
    $design $stage $cells $cell_area $tap_area $macro_area $fill_area $utilization]

# Channels between hardened blocks side by side: from each block east to the
# next block whose rows overlap its own
set failures {}
set blocks {}
foreach inst $macros {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
        lappend blocks $inst
    }
}
set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks]
set channel_limit 12.0
for {set index 0} {$index + 1 < [llength $blocks]} {incr index} {
    set west [[lindex $blocks $index] getBBox]
    set east [[lindex $blocks [expr {$index + 1}]] getBBox]
    if {[$east yMin] >= [$west yMax] || [$west yMin] >= [$east yMax]} {
        continue
    }
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    puts $channel [format "channel_um %s %s %.3f" [[lindex $blocks $index] getName] [[lindex $blocks [expr {$index + 1}]] getName] $gap]
    puts [format "size: %s %s: channel %.3f um between %s and %s" $design $stage $gap \
        [[lindex $blocks $index] getName] [[lindex $blocks [expr {$index + 1}]] getName]]
    if {$gap > $channel_limit || $gap < 0} {
        lappend failures [format "channel of %.3f um between %s and %s, limit %.0f um" $gap \
            [[lindex $blocks $index] getName] [[lindex $blocks [expr {$index + 1}]] getName] $channel_limit]
    }
}
close $channel

# Aspect of the die, width over height, where the design has a range
set aspect_name ASPECT_$design
if {[info exists env($aspect_name)]} {
    lassign $env($aspect_name) aspect_least aspect_most
    if {![string is double -strict $aspect_least] || ![string is double -strict $aspect_most]} {
        puts stderr "size: $aspect_name must be two numbers, not '$env($aspect_name)'"
        exit 2
    }
    set aspect [expr {$die_width / $die_height}]
    puts [format "size: %s %s: aspect %.3f:1, range %.2f to %.2f" $design $stage $aspect $aspect_least $aspect_most]
    if {$aspect < $aspect_least || $aspect > $aspect_most} {
        lappend failures [format "aspect %.3f:1 outside %.2f to %.2f" $aspect $aspect_least $aspect_most]
    }
}

# Utilization target of a partition. The core is sized for 54% after scan,
# and port buffers, repair, the clock tree and hold buffers add to it, so a
# layout passes within three points either way.
if {[info exists env(TARGET)] && $env(TARGET) ne ""} {
    set target $env(TARGET)
    set tolerance 3.0
    set distance [expr {$utilization - $target}]
    puts [format "size: %s %s: utilization %.2f%% lies %+.2f points from the target of %.0f%%" $design $stage $utilization $distance $target]
    if {abs($distance) > $tolerance} {
        lappend failures [format "utilization %.2f%%, more than %.0f points from %.0f%%" $utilization $tolerance $target]
    }
}

if {[llength $failures]} {
    puts "size: $design $stage FAILED: [join $failures {; }]"
    exit 1
}
puts "size: $design $stage passed"
exit 0
