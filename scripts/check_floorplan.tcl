# Floorplan and scan check

if {![info exists env(DESIGN)] || ![info exists env(DATABASE)]} {
    puts stderr "check: set DESIGN and DATABASE"
    exit 2
}
set design $env(DESIGN)
set database $env(DATABASE)
if {![file exists $database]} {
    puts stderr "check: $database does not exist"
    exit 2
}
source flow/$design/setup.tcl

proc microns {value} {
    ord::dbu_to_microns $value
}

# Utilization of the core, cells, taps and macros together, with the
# standard cells grown by a factor
proc utilization {block {growth 1.0}} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set area [expr {$area * $growth}]
        }
        set used [expr {$used + $area}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}
}

# The floorplan's own figure, before placement adds cells
set floorplan [file join [file dirname $database] 2_floorplan.odb]
if {[info exists env(FLOORPLAN)]} {
    set floorplan $env(FLOORPLAN)
}
if {![file exists $floorplan]} {
    puts stderr "check: $floorplan does not exist"
    exit 2
}
read_db $floorplan
set sized [utilization [ord::get_db_block]]
set grown [utilization [ord::get_db_block] $core_cell_growth]
ord::clear
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc verdict {name ok text} {
    if {$ok} {
        puts "check: $name passed: $text"
    } else {
        puts "check: $name FAILED: $text"
        incr ::failures
    }
}

proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [$die yMax]
set die_bottom [$die yMin]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [ord::microns_to_dbu $macro_halo]

set target [expr {100.0 * $core_utilization}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# The floorplan is sized for the target after routing, with the cells after
# scan grown by the margin. Placement lies between the two, because port
# buffers and repair add cells there and the tree, hold cells and repair on
# global routes add the rest.
set placed [utilization $block]
verdict utilization_floorplan [expr {abs($grown - $target) <= 0.5}] \
    [format "%.2f%% in %s with the cells grown by %.2f (%.2f%% as it stands), target %.0f%% within half a point" \
        $grown $floorplan $core_cell_growth $sized $target]
verdict utilization_placed [expr {$placed >= $sized && $placed <= $target}] \
    [format "%.2f%% of %.3f x %.3f um, between the floorplan's %.2f%% and the target of %.0f%%" \
        $placed $core_width $core_height $sized $target]
# Aspect, height over width
set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - $core_aspect) <= 0.05 * $core_aspect}] \
    [format "core height over width %.3f, width over height %.3f, target %.2f" $aspect [expr {1.0 / $aspect}] $core_aspect]

# Macros in the corners, flush with the core, pins facing the middle
set expected [dict create $queue_macro [list [$core yMax] north] $table_macro [list [$core yMin] south]]
verdict macro_count [expr {[llength $macros] == 4}] "[llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set west [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
    set side [expr {$west ? "west" : "east"}]
    if {![dict exists $expected $master]} {
        verdict macro_position 0 "$name is an unexpected $master"
        continue
    }
    lassign [dict get $expected $master] edge_y edge
    set flush_side [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set flush_edge [expr {$edge eq "north" ? [$box yMax] == $edge_y : [$box yMin] == $edge_y}]
    verdict macro_position [expr {$flush_side && $flush_edge && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name ($master) at [box_text $box], $side, [$inst getPlacementStatus], $edge edge"
    set facing 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        if {abs($pin_x - $middle_x) < abs(([$box xMin] + [$box xMax]) / 2 - $middle_x)} {
            incr facing
        }
    }
    verdict macro_orientation [expr {$pins > 0 && $facing == $pins}] \
        "$name [$inst getOrient], $facing of $pins pins face the middle"

    # Keep-out: no row and no cell within the halo
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlaps $keep [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
            lappend intruders [$row getName]
        }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[overlaps $keep [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
            lappend intruders [$other getName]
        }
    }
    verdict macro_keepout [expr {![llength $intruders]}] \
        "$name, $macro_halo um: [llength $intruders] rows or cells inside [lrange $intruders 0 4]"
}

# Pins: channel ports south, the others north, core_clk in the middle, supplies on M6
set channel_names {}
foreach pattern $channel_ports {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend channel_names [$bterm getName]
        }
    }
}
set misplaced {}
set wrong_layer {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes $box
        }
    }
    if {![llength $shapes]} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    set box [lindex $shapes 0]
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
    }
    set side other
    if {[$box yMax] == $die_top && [$box yMin] < $die_top} {
        set side north
    } elseif {[$box yMin] == $die_bottom && [$box yMax] > $die_bottom} {
        set side south
    }
    set wanted [expr {$name in $channel_names ? "south" : "north"}]
    if {$side ne $wanted} {
        lappend misplaced "$name ($side)"
    }
    if {$layer ni $pin_layers} {
        lappend wrong_layer "$name ($layer)"
    }
    if {$name eq $clock_port} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
        verdict clock_pin [expr {abs($clock_x - $die_middle) <= [ord::microns_to_dbu 1.0] && $layer eq $clock_pin_layer && $side eq "north"}] \
            [format "%s at x %.3f um on %s, middle %.3f" $name [microns $clock_x] $layer [microns $die_middle]]
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    "[llength $channel_names] channel pins south, the rest north; misplaced: [llength $misplaced] [lrange $misplaced 0 4]"
verdict pin_layers [expr {![llength $wrong_layer]}] "signal pins on $pin_layers; others: [lrange $wrong_layer 0 4]"
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq "M6"}] "supply pins on [join $supply_layers {, }]"

# Routing layers M1 to M6
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict routing_layers [expr {$top_signal eq "M6" && $top_clock eq "M6"}] "signals $signal_layers, clocks $clock_layers"

# Scan: every flop a scan flop, four chains from scan_in to scan_out
set plain {}
set scan_flops {}
set enable_net [[$block findBTerm $scan_enable] getNet]
set unenabled 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
    }
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            incr unenabled
        } else {
            # Allow buffers and pairs of inverters of the enable tree. Timing
            # repair may take a clock inverter (CKINVDC) as a strong inverter.
            set driver $enable
            set inverted 0
            for {set depth 0} {$depth < 32 && $driver ne $enable_net} {incr depth} {
                set source [$driver getFirstOutput]
                if {$source eq "NULL" || ![regexp {^(BUF|INV|CKINVDC)} [[[$source getInst] getMaster] getName] -> kind]} {
                    break
                }
                set inverted [expr {$inverted ^ ($kind ne "BUF")}]
                set driver [[[$source getInst] findITerm A] getNet]
            }
            if {$driver ne $enable_net || $inverted} {
                incr unenabled
            }
        }
    }
}
verdict scan_flops [expr {![llength $plain] && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
verdict scan_enable [expr {!$unenabled}] "$unenabled scan flops not on $scan_enable"

# The path and bit of a synchronizer stage, or nothing for another flop
proc sync_stage {inst stage} {
    set base [regsub {\$.*$} [string map {\\ {}} [$inst getName]] ""]
    if {[regexp "^(.+\[./\])${stage}(\\\[\[0-9\]+\\\])?\$" $base -> path bit]} {
        return [list $path $bit]
    }
    return {}
}

# The scan flop or input port that drives a net, through buffers and inverters
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc scan_name {item} {
    lassign $item kind what
    expr {$kind eq "flop" ? [$what getName] : $what}
}

# Link every scan input and scan output port back to its source
set successor {}
set broken {}
set sinks {}
dict for {inst seen} $scan_flops {
    lappend sinks [list flop $inst] [[$inst findITerm SI] getNet]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_term [$block findBTerm "$scan_out\[$chain\]"]
    if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
        lappend broken "$scan_out\[$chain\] missing"
        continue
    }
    lappend sinks [list port "$scan_out\[$chain\]"] [$out_term getNet]
}
foreach {sink net} $sinks {
    set source [expr {$net eq "NULL" ? {} : [scan_source $net]}]
    if {![llength $source]} {
        lappend broken "[scan_name $sink] has no scan source"
    } elseif {[dict exists $successor $source]} {
        lappend broken "[scan_name $source] feeds two scan inputs"
    } else {
        dict set successor $source $sink
    }
}

# Walk each chain from scan_in to scan_out
set chains 0
set lengths {}
set ends_on_first {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set current [list port "$scan_in\[$chain\]"]
    set length 0
    set last ""
    while {[dict exists $successor $current]} {
        set current [dict get $successor $current]
        if {[lindex $current 0] eq "port"} {
            break
        }
        set inst [lindex $current 1]
        if {[dict get $scan_flops $inst]} {
            lappend broken "chain $chain meets [$inst getName] again"
            break
        }
        dict set scan_flops $inst 1
        set last $inst
        incr length
    }
    if {$current eq [list port "$scan_out\[$chain\]"]} {
        incr chains
        lappend lengths $length
    } else {
        lappend broken "chain $chain stops after $length flops"
    }
    if {$last ne "" && [llength [sync_stage $last $sync_first_stage]]} {
        lappend ends_on_first [$last getName]
    }
}

# A synchronizer's first stage shifts into its own second stage
set astray {}
dict for {source sink} $successor {
    if {[lindex $source 0] ne "flop"} {
        continue
    }
    set first [sync_stage [lindex $source 1] $sync_first_stage]
    if {![llength $first]} {
        continue
    }
    set second [expr {[lindex $sink 0] eq "flop" ? [sync_stage [lindex $sink 1] $sync_second_stage] : {}}]
    if {$second ne $first} {
        lappend astray [[lindex $source 1] getName]
    }
}
verdict scan_synchronizers [expr {![llength $astray]}] "first stages not followed by their second stage: [llength $astray] [lrange $astray 0 3]"
set unchained 0
dict for {inst seen} $scan_flops {
    if {!$seen} {
        incr unchained
    }
}
verdict scan_chains [expr {$chains == $scan_chains && ![llength $broken] && !$unchained}] \
    "$chains of $scan_chains chains stitched, lengths [join $lengths {, }], $unchained flops outside; [lrange $broken 0 3]"
verdict scan_chain_ends [expr {![llength $ends_on_first]}] "chains ending on a synchronizer's first stage: [llength $ends_on_first]"

if {$failures} {
    puts "check: $failures checks failed on $database"
    exit 1
}
puts "check: every floorplan and scan check passed on $database"
exit 0
