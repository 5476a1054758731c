# Top-level placement

source flow/gcu/setup.tcl
set start [clock seconds]
open_stage 3_pdn

# Place once without moving the pins
global_placement -skip_io -density $place_density
puts "flow: first placement took [expr {[clock seconds] - $start}] s"

# Stitch the top's own chains by location, each clock domain apart
stitch_top_chains

# Buffer every port, the chain ends too, so that the outside driver and load
# meet a cell of the top's own next to the pin
set before [llength [[ord::get_db_block] getInsts]]
buffer_ports -buffer_cell $port_buffer
puts "flow: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] port buffers"

# Keep the strip under the partitions for the channel port buffers alone.
# The column west of the partitions stays open to the ring node.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_west [$core xMax]
foreach inst [instances_of $partition] {
    set strip_west [expr {min($strip_west, [[$inst getBBox] xMin] - [ord::microns_to_dbu $partition_halo])}]
}
set strip [odb::dbRegion_create $block strip]
odb::dbBox_create $strip $strip_west [$core yMin] [$core xMax] \
    [ord::microns_to_dbu [expr {[ord::dbu_to_microns [$core yMin]] + $strip_height}]]
$strip setRegionType EXCLUSIVE
set strip_group [odb::dbGroup_create $strip strip]
foreach port [get_ports $channel_ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            $strip_group addInst $inst
        }
    }
}
puts "flow: [llength [$strip_group getInsts]] port buffers in the strip"

# Keep the ring ports' buffers with the ring node
set ring_group [$block findGroup ring]
foreach name [port_names $west_ports] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
            $ring_group addInst $inst
        }
    }
}
puts "flow: [llength [$ring_group getInsts]] cells in the ring region"

# Order the free pins by their cells and chain ends
constrain_pins
place_pins -hor_layers $side_pin_layers -ver_layers $pin_layers

# Place the units in their regions by wire length
global_placement -density $place_density
puts "flow: second placement took [expr {[clock seconds] - $start}] s"

# Free the units of their regions and place again with timing from where
# they stand. The legalizer keeps every cell outside a group out of the
# regions, which would push the repair and clock buffers into whatever room
# is left over. The strip stays closed until the cells are legal, or the
# placer spills the band's overflow into it. The ring region stays too,
# because the ring node was seen to drift 60 um east of its ports without
# it, and nothing else needs its room.
proc free_regions {keep} {
    foreach group [[ord::get_db_block] getGroups] {
        if {[$group getName] in $keep} {
            continue
        }
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
    }
}
free_regions {strip ring}
global_placement -incremental -timing_driven -density $place_density
puts "flow: third placement took [expr {[clock seconds] - $start}] s"

# Buffer the inputs that were passed over, clocks aside. A port that drives
# a synchronizer alone was seen to keep its bare net.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$master getName]]} {
        continue
    }
    set box [$term getBBox]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name port_input -net_name port_input
    puts "flow: buffered [$term getName] by hand"
}

# Keep the buffer at every port. Later repairs take out buffers that gain
# them no time, and a port must meet a buffer before any logic.
set port_cells {}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getName] in $clock_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [string match BUF* [$master getName]]} {
            lappend port_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_cells]
puts "flow: [llength $port_cells] port buffers kept"

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
free_regions {}
estimate_parasitics -placement

report_stage 4_place
report_checks -path_delay max -group_path_count 40 -format end > [file join $result_dir reports 4_place.endpoints.rpt]
save_stage 4_place
write_def [file join $result_dir 4_place.def]
puts "flow: placement took [expr {[clock seconds] - $start}] s"
