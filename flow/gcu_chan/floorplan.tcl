# Channel partition floorplan

source flow/gcu_chan/setup.tcl
set start [clock seconds]

# Read the netlist
read_kit_lef
read_kit_liberty $timing_corners
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Add up the cell area as it will be after scan, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the routed cells, taps included: two end caps a row, and
# taps every tap_distance in alternate rows. The height is rounded up to its
# step first, and the width then taken for the utilization.
set tap [$db findMaster $kit_tap_cell]
set site [$tap getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set routed_area [expr {$cell_area * $core_cell_growth}]
set width [expr {sqrt(($routed_area + $macro_area) / $core_utilization / $core_aspect)}]
set height [expr {$core_aspect * $width}]
for {set pass 0} {$pass < 5} {incr pass} {
    set taps [expr {$height / $row_height * ($width / $tap_distance / 2 + 2)}]
    set area [expr {($routed_area + $macro_area + $taps * $tap_area) / $core_utilization}]
    set height [expr {ceil(sqrt($area * $core_aspect) / $core_height_step) * $core_height_step}]
    set width [expr {ceil($area / $height / $site_width) * $site_width}]
}
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "floorplan: cells after scan %.1f um2, %.1f um2 routed at %.2f, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $routed_area $core_cell_growth $macro_area $width $height]

# Make the die, rows and tracks
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source [file join $kit_platform openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros in the corners, pins facing the middle. The kit's macros
# have their pins on the west edge, so the western ones are mirrored.
set core_left $core_margin
set core_right [expr {$core_margin + $width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $height}]
foreach {macro edge} [list $queue_macro north $table_macro south] {
    set found [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $macro ? [$inst getName] : [continue]}
    }]]
    if {[llength $found] != 2} {
        error "floorplan: expected two $macro, found [llength $found]"
    }
    set master [$db findMaster $macro]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
    set macro_height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {$edge eq "north" ? $core_top - $macro_height : $core_bottom}]
    place_macro -macro_name [lindex $found 0] -location [list $core_left $y] -orientation MY
    place_macro -macro_name [lindex $found 1] -location [list [expr {$core_right - $macro_width}] $y] -orientation R0
    puts "floorplan: $macro [lindex $found 0] west, [lindex $found 1] east, $edge"
}

# Cut the rows under the macros and their halos, and add taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Place core_clk at the middle of the north edge
set clock_layer [[$db getTech] findLayer $clock_pin_layer]
set clock_width [ord::dbu_to_microns [$clock_layer getWidth]]
place_pin -pin_name $clock_port -layer $clock_pin_layer \
    -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size [list $clock_width [expr {4 * $clock_width}]] \
    -force_to_die_boundary

# Place the other pins between the macros
set widest 0.0
foreach macro [list $queue_macro $table_macro] {
    set widest [expr {max($widest, [ord::dbu_to_microns [[$db findMaster $macro] getWidth]])}]
}
set pins_from [expr {$core_left + $widest + $macro_halo}]
set pins_to [expr {$core_right - $widest - $macro_halo}]
set south {}
foreach port [get_ports $channel_ports] {
    lappend south [get_full_name $port]
}
set north {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne $clock_port && $name ni $south} {
        lappend north $name
    }
}
set_io_pin_constraint -pin_names $south -region bottom:$pins_from-$pins_to
set_io_pin_constraint -pin_names $north -region top:$pins_from-$pins_to
place_pins -hor_layers M4 -ver_layers $pin_layers
puts "floorplan: [llength $south] pins south, [llength $north] north"

# Swap in the scan flops and connect the supplies
scan_swap $scan_enable
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
check_supplies

report_stage 2_floorplan
save_stage 2_floorplan
puts "flow: floorplan took [expr {[clock seconds] - $start}] s"
