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
# points 40 um apart.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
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

# List the feed points that stand for the chip grid: on the M9 straps of
# each net that stand feed_pitch apart, every feed_pitch along them. The
# rows are counted from the north core edge, so that one crosses the band,
# which draws most of the top's own current. Each net also gets a source file
# for the power grid analysis, with the strap width as the size.
set tech [[ord::get_db] getTech]
set mesh_layer [$tech findLayer M9]
set core [$block getCoreArea]
set feeds [open [file join $result_dir feed_points.txt] w]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $mesh_layer && ![$box isVia]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set points 0
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set sources [open [file join $result_dir $net_name.vsrc] w]
    set step [expr {round($feed_pitch / $mesh_pitch)}]
    foreach strap $straps index [lsearch -all $straps *] {
        if {$index % $step} {
            continue
        }
        lassign $strap x0 x1 y0 y1
        set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
        for {set y [expr {[ord::dbu_to_microns [$core yMax]] - $feed_pitch / 2}]} \
            {$y > [ord::dbu_to_microns $y0]} {set y [expr {$y - $feed_pitch}]} {
            puts $feeds [format "%s M9 %.3f %.3f" $net_name $x $y]
            puts $sources [format "%.3f, %.3f, %.3f, %.2f" $x $y $mesh_width $volts]
            incr points
        }
    }
    close $sources
    puts "pdn: $net_name has [llength $straps] M9 straps and $points feed points"
}
close $feeds

report_stage 3_pdn
save_stage 3_pdn
puts "flow: power grid took [expr {[clock seconds] - $start}] s"
