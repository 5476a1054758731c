# Top-level power grid

source flow/gcu/setup.tcl
set start [clock seconds]
open_stage 2_floorplan
set block [ord::get_db_block]

# Connect the supply pins of every cell, bank and partition
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows and straps on M5 feed the cells. The mesh
# on M8 and M9 carries power only, VSS halfway between the VDD straps. Its
# pitch is 10 um, half the pitch that sizing by the partition area alone
# suggests, because the band draws most of the top's current between feed
# points 40 um apart. M9 runs at half the M8 pitch, because the feed rows are
# 40 um apart along it and its straps need no stacks through the signal
# layers. Its width is what the 1 um spacing of wide M9 leaves.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set top_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_spacing -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays in the stack from M5 to M8 and between M8 and M9
# break the cut spacing of V6 and V8, so both are given a wider cut pitch.
# A stack from M5 to M8 is kept to a few rows of cuts, because its M6 pad
# under the width of an M8 strap cuts every M6 track there, and M6 is the
# only layer on which signals cross the bank row.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The partitions' supply pins are M6 straps, which M7 straps over each
# partition join to the mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# The banks' supply pins are M4 bars. Denser M5 straps over each bank join
# them to the mesh, because a bank draws several times the current of the
# cells beside it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_macro \
    -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

pdngen

# The top has no supply pins: the chip grid feeds it at the points below
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Collect the mesh straps of each net, without the narrower M8 pieces of the
# macro grids
set core [$block getCoreArea]
lassign [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$core $edge]}] core_left core_bottom core_right core_top
foreach net_name {VDD VSS} {
    set straps($net_name,M8) {}
    set straps($net_name,M9) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
                continue
            }
            set edges [lmap edge {xMin xMax yMin yMax} {ord::dbu_to_microns [$box $edge]}]
            lassign $edges x0 x1 y0 y1
            set layer_name [[$box getTechLayer] getName]
            set width [expr {$layer_name eq "M9" ? $top_strap_width : $mesh_width}]
            if {abs(min($x1 - $x0, $y1 - $y0) - $width) < 0.001} {
                lappend straps($net_name,$layer_name) $edges
            }
        }
    }
}

# Find the bump lattice: the points midway between a VDD and a VSS centre
# line, on M9 in x and on M8 in y. A pad centred there reaches the centre
# lines a quarter and three quarters of the strap pitch away, at least two of
# each net in both directions.
proc strap_centre {strap axis} {
    lassign $strap x0 x1 y0 y1
    expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}
}
proc snap {value phase step} {
    expr {$phase + round(($value - $phase) / $step) * $step}
}
foreach {axis layer_name pitch} [list x M9 $top_strap_pitch y M8 $mesh_pitch] {
    set lattice_step($axis) [expr {$pitch / 2}]
    set vdd_centre [strap_centre [lindex $straps(VDD,$layer_name) 0] $axis]
    set vss_centre [strap_centre [lindex $straps(VSS,$layer_name) 0] $axis]
    set phase($axis) [expr {($vdd_centre + $vss_centre) / 2}]
}

# List the feed points that stand for the chip grid's bumps, every
# feed_pitch both ways for each net, with the VSS bumps half a pitch off the
# VDD bumps in both directions. Each bump stands on the lattice, so that its
# pad of pad_size spans the centre lines of at least two M9 and two M8
# straps of its own net. The VDD grid is counted from the north-west corner of the core,
# so that a row crosses the band. The points tile the net's M9 straps under
# the pad at the strap width, because a single point off the M8 crossings
# sends its whole current along the thin M9 strap. Each net also gets a
# source file for the power grid analysis, with the strap width as the size.
set first_x [snap [expr {$core_left + $feed_pitch / 2}] $phase(x) $lattice_step(x)]
set first_y [snap [expr {$core_top - $feed_pitch / 2}] $phase(y) $lattice_step(y)]
set half_pad [expr {$pad_size / 2}]
set feeds [open [file join $result_dir feed_points.txt] w]
foreach net_name {VDD VSS} shift [list 0.0 [expr {$feed_pitch / 2}]] {
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set sources [open [file join $result_dir $net_name.vsrc] w]
    set bumps 0
    set points 0
    set x0 [expr {$first_x + $shift - floor(($first_x + $shift - $core_left) / $feed_pitch) * $feed_pitch}]
    set y0 [expr {$first_y + $shift - floor(($first_y + $shift - $core_bottom) / $feed_pitch) * $feed_pitch}]
    for {set bump_x $x0} {$bump_x <= $core_right} {set bump_x [expr {$bump_x + $feed_pitch}]} {
        for {set bump_y $y0} {$bump_y <= $core_top} {set bump_y [expr {$bump_y + $feed_pitch}]} {
            set before $points
            foreach strap $straps($net_name,M9) {
                lassign $strap strap_left strap_right strap_bottom strap_top
                set x [strap_centre $strap x]
                set width [expr {$strap_right - $strap_left}]
                if {abs($x - $bump_x) > $half_pad} {
                    continue
                }
                for {set y [expr {$bump_y - $half_pad + $width / 2}]} {$y <= $bump_y + $half_pad - $width / 2 + 1e-6} \
                    {set y [expr {$y + $width}]} {
                    if {$y - $width / 2 < $strap_bottom - 1e-6 || $y + $width / 2 > $strap_top + 1e-6} {
                        continue
                    }
                    puts $feeds [format "%s M9 %.3f %.3f" $net_name $x $y]
                    puts $sources [format "%.3f, %.3f, %.3f, %.2f" $x $y $width $volts]
                    incr points
                }
            }
            if {$points > $before} {
                incr bumps
            }
        }
    }
    close $sources
    puts "pdn: $net_name has [llength $straps($net_name,M9)] M9 straps, $bumps bumps and $points feed points"
}
close $feeds

report_stage 3_pdn
save_stage 3_pdn
puts "flow: power grid took [expr {[clock seconds] - $start}] s"
