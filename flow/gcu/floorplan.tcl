# Top-level floorplan

source flow/gcu/setup.tcl
set start [clock seconds]

# Read the netlist
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# Find the partitions and the ROB banks
set partitions [instances_of $partition]
set banks [instances_of $bank_macro]
if {[llength $partitions] != 4} {
    error "floorplan: expected four $partition, found [llength $partitions]"
}
if {[llength $banks] != 8} {
    error "floorplan: expected eight $bank_macro, found [llength $banks]"
}
set partition_master [$db findMaster $partition]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set bank_master [$db findMaster $bank_macro]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
puts [format "floorplan: partition %.3f x %.3f um, bank %.3f x %.3f um" \
    $partition_width $partition_height $bank_width $bank_height]

# Add up the top's own cell area as it will be after scan, with a buffer
# on every port, and that of the largest steering buffer
set cell_area 0.0
set cells 0
set steer_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp $steer_buffer_pattern [$inst getName] -> channel]} {
        dict set steer_area $channel [expr {[dict exists $steer_area $channel] ? [dict get $steer_area $channel] + $area : $area}]
    }
}
if {[dict size $steer_area] != 4} {
    error "floorplan: expected four steering buffers, found [dict size $steer_area]"
}
set steer_most [tcl::mathfunc::max {*}[dict values $steer_area]]
set buffer [$db findMaster $port_buffer]
set ports [llength [$block getBTerms]]
set buffer_area [expr {$ports * [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
puts [format "floorplan: %d cells of the top, %.1f um2 after scan, %d ports, %.1f um2 of port buffers" \
    $cells $cell_area $ports $buffer_area]

# Round up to a grid
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Row: four partitions and three channels. The pitch of the partitions is
# kept on the placement grid, so that their pins stay on the top's tracks.
set core_left $core_margin
set core_bottom $core_margin
set partition_pitch [snap_up [expr {$partition_width + $channel_width}] $place_grid]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel > $channel_limit} {
    error "floorplan: channel of $channel um is over $channel_limit um"
}
set row_width [expr {4 * $partition_width + 3 * $channel}]

# Height: strip, partitions and band. The band holds the banks with their
# halos, the gap above them and the lower tier under them.
set partition_y [expr {$core_bottom + $strip_height}]
set band_bottom [expr {$partition_y + $partition_height}]
set band_height [snap_up [expr {$tier_height + $bank_height + 2 * $bank_halo + $bank_top_gap}] $row_step]
set core_top [expr {$band_bottom + $band_height}]
set die_height [expr {$core_top + $core_margin}]

# Width from the aspect. The row stands against the east margin, and the
# column west of it takes the rest.
set die_width [snap_down [expr {$die_aspect * $die_height}] $place_grid]
set core_right [expr {$die_width - $core_margin}]
set first_x [snap_down [expr {$core_right - $side_margin - $row_width}] $place_grid]
set column_east [expr {$first_x - $partition_halo}]
set column_width [expr {$column_east - $core_left}]
set aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2, %.3f:1), band %.2f um, column %.2f um, channels %.3f um" \
    $die_width $die_height $die_area $aspect $band_height $column_width $channel]
lassign $aspect_range aspect_least aspect_most
if {$aspect < $aspect_least || $aspect > $aspect_most} {
    error "floorplan: aspect $aspect is outside $aspect_least to $aspect_most"
}
if {$die_area > $die_area_limit} {
    error "floorplan: die of $die_area um2 is over $die_area_limit um2"
}
if {$column_width < $column_least} {
    error "floorplan: column of $column_width um is under $column_least um"
}

# Room for the top's cells in the band and the column, beside the banks
set bank_area [expr {8 * ($bank_width + 2 * $bank_halo) * ($bank_height + 2 * $bank_halo)}]
set free_area [expr {($core_right - $core_left) * $band_height + $column_width * ($band_bottom - $core_bottom) - $bank_area}]
puts [format "floorplan: band and column hold %.1f um2 beside the banks, %.1f%% taken by the top's cells" \
    $free_area [expr {100.0 * ($cell_area + $buffer_area) / $free_area}]]
puts [format "floorplan: largest steering buffer %.1f um2, lower tier %.2f um" $steer_most $tier_height]

# Make the die, rows and tracks
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source [file join $kit_platform openRoad make_tracks.tcl]

# Place the partitions in a row, west to east in name order
set index 0
foreach inst $partitions {
    set x [expr {$first_x + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
    puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $partition_y]
    incr index
}

# Find the middle of the grant loop. Every partition has its return and
# grant pins together on its north edge, and the loop from those pins
# through the arbiter and back is shortest for the farthest partition when
# the arbiter stands halfway between the outermost pins.
set loop_west ""
set loop_east ""
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $grant_loop_pins $name]} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$loop_west eq "" || $x < $loop_west} {
            set loop_west $x
        }
        if {$loop_east eq "" || $x > $loop_east} {
            set loop_east $x
        }
    }
}
if {$loop_west eq ""} {
    error "floorplan: the partitions have no pins matching $grant_loop_pins"
}
set loop_middle [expr {($loop_west + $loop_east) / 2}]
puts [format "floorplan: grant loop pins from %.2f to %.2f um, arbiter at %.2f um" \
    $loop_west $loop_east $loop_middle]

# Place the banks around the arbiter, in pairs back to back with their pins
# facing outward, banks 2p and 2p+1 in pair p, so that the return crossbar
# and the grant logic share one place. Their tops keep a gap under the
# north edge for the port buffers.
set pair_width [expr {2 * $bank_width}]
set banks_width [expr {4 * $pair_width + 3 * $pair_gap}]
set banks_west [expr {min(max($loop_middle - $banks_width / 2, $core_left + $side_margin), \
    $core_right - $side_margin - $banks_width)}]
set bank_y [snap_down [expr {$core_top - $bank_top_gap - $bank_height}] $row_step]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [snap_up [expr {$banks_west + $pair * ($pair_width + $pair_gap)}] $place_grid]
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    place_macro -macro_name [$west getName] -location [list $x $bank_y] -orientation R0
    place_macro -macro_name [$east getName] -location [list [expr {$x + $bank_width}] $bank_y] -orientation MY
    puts [format "floorplan: bank pair %d at %.3f %.3f, channels of %.2f um" $pair $x $bank_y $pair_gap]
}

# Take out the rows beside the partitions, but for the column's. The
# channels between them and the east margin then carry wires only, and the
# placer can neither spill the band's logic into them nor pull it away from
# the band.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set column_sites [expr {([ord::microns_to_dbu $column_east] - [ord::microns_to_dbu $core_left]) / $site_width}]
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMax]] > $partition_y - $partition_halo \
        && [ord::dbu_to_microns [$box yMin]] < $band_bottom + $partition_halo} {
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $column_sites $site_width
        incr row_count
    }
}
puts "floorplan: cut $row_count rows beside the partitions to the column"

# Block the same channels for the global placer, which spreads cells over
# the whole core and would leave the legalizer to move those in the
# channels to the nearest row far away
set channel_edges [list $column_east]
foreach inst $partitions {
    set box [$inst getBBox]
    lappend channel_edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
lappend channel_edges $core_right
foreach {west east} $channel_edges {
    create_blockage -region [list $west [expr {$partition_y - $partition_halo}] $east [expr {$band_bottom + $partition_halo}]]
}

# Cut the rows under the macros and their halos, and add taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $partition_halo \
    -halo_width_y $partition_halo

# Place core_clk over the middle of the partitions' clock pins, on the M5
# track nearest to it, so that the trunk's branches are of equal length. A
# pin's location is its center, so it stands half its length inside the
# edge.
set pin_sum 0.0
foreach inst $partitions {
    set box [[$inst findITerm $clock_port] getBBox]
    set pin_sum [expr {$pin_sum + ([$box xMin] + [$box xMax]) / 2.0}]
}
set target [expr {round($pin_sum / 4)}]
set clock_layer [$tech findLayer $clock_pin_layer]
set clock_width [ord::dbu_to_microns [$clock_layer getWidth]]
set tracks [[$block findTrackGrid $clock_layer] getGridX]
set clock_x [lindex $tracks 0]
foreach x $tracks {
    if {abs($x - $target) < abs($clock_x - $target)} {
        set clock_x $x
    }
}
set clock_x [ord::dbu_to_microns $clock_x]
place_pin -pin_name $clock_port -layer $clock_pin_layer \
    -location [list $clock_x [expr {$die_height - 2 * $clock_width}]] \
    -pin_size [list $clock_width [expr {4 * $clock_width}]]
puts [format "floorplan: %s at %.3f um" $clock_port $clock_x]

# Place each channel port right under the partition pin that it feeds, on
# the same layer
set aligned 0
set channel_names {}
foreach port [get_ports $channel_ports] {
    set name [get_full_name $port]
    lappend channel_names $name
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] ne $partition_master} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set width [ord::dbu_to_microns [$layer getWidth]]
        place_pin -pin_name $name -layer [$layer getName] \
            -location [list $x [expr {2 * $width}]] \
            -pin_size [list $width [expr {4 * $width}]]
        incr aligned
        break
    }
}
puts "floorplan: [llength $channel_names] channel ports, $aligned aligned with partition pins"
if {$aligned != [llength $channel_names]} {
    error "floorplan: [expr {[llength $channel_names] - $aligned}] channel ports reach no partition pin"
}

# Swap in the scan flops
scan_swap $scan_enable

# Give the units their regions. The ROB and the writeback surround the
# banks. Each steering buffer stands over the partition that it feeds, in
# the lower tier under the banks and in the whole band beside them. The
# column holds ingress, generator and steering core under their ports, and
# the ring node with its synchronizers in its south-west corner beside the
# ring ports. A region holds its own unit's cells, and the placer keeps
# other units out of it.
proc guide_units {name boxes patterns {unit ""}} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[regexp $pattern $inst_name -> number] && ($unit eq "" || $number == $unit)} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    set text [lmap box $boxes {format "(%.1f %.1f) (%.1f %.1f)" {*}$box}]
    puts "floorplan: region $name [join $text {, }] holds $count cells"
}
set tier_top [expr {$bank_y - $bank_halo}]
set rob_west [expr {$banks_west - $pair_gap}]
set rob_east [expr {$banks_west + $banks_width + $pair_gap}]
set index 0
foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {max([ord::dbu_to_microns [$box xMin]] - $channel / 2, $column_east)}]
    set east [expr {min([ord::dbu_to_microns [$box xMax]] + $channel / 2, $core_right)}]
    set boxes [list [list $west $band_bottom $east $tier_top]]
    if {$west < $rob_west} {
        lappend boxes [list $west $tier_top [expr {min($east, $rob_west)}] $core_top]
    }
    if {$east > $rob_east} {
        lappend boxes [list [expr {max($west, $rob_east)}] $tier_top $east $core_top]
    }
    guide_units steer$index $boxes [list $steer_buffer_pattern] $index
    incr index
}
guide_units rob [list [list $rob_west $tier_top $rob_east $core_top]] $rob_units

# Size the ring node's share of the column by its cells
set ring_area 0.0
foreach inst [$block getInsts] {
    foreach pattern $ring_units {
        if {[regexp $pattern [$inst getName]]} {
            set master [$inst getMaster]
            set ring_area [expr {$ring_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            break
        }
    }
}
set ring_east [snap_up [expr {$core_left + $column_width / 2}] $place_grid]
set ring_top [snap_up [expr {$core_bottom + $ring_area / (($ring_east - $core_left) * $ring_utilization)}] $row_step]
guide_units ring [list [list $core_left $core_bottom $ring_east $ring_top]] $ring_units
guide_units front [list [list $core_left $ring_top $column_east $core_top]] $front_units

# Place the other ports by edge
constrain_pins
place_pins -hor_layers $side_pin_layers -ver_layers $pin_layers

report_stage 2_floorplan
save_stage 2_floorplan
puts "flow: floorplan took [expr {[clock seconds] - $start}] s"
