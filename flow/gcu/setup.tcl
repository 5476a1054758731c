# Top-level settings

source flow/common/library.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/gcu/scan.tcl

set design gcu
set result_dir $::env(RESULT_DIR)
set sdc_file constraints/gcu_func.sdc
set timing_corners {SS}

# Partition views, from the partition flow or given on the command line
set partition gcu_chan
set partition_lef $::env(CHAN_LEF)
set partition_liberty $::env(CHAN_LIB)

# Floorplan. The four partitions stand in a row on a strip of port buffers,
# with the band of the top's own logic and the ROB banks above them. The band
# is as tall as the top's cells need at band_utilization, and never less than
# a bank with its halos and a row of port buffers above it.
set core_margin 2.16
set row_step 2.16
set strip_height 8.64
set channel_width 10.0
set channel_limit 12.0
set side_margin 10.0
set band_utilization 0.50
set band_least 40.0
set place_grid 0.432
set partition_halo 1.08
set bank_halo 1.08
set bank_top_gap 4.32
set tap_distance 25

# ROB banks, in pairs that share a bank pair of the return arbiter
set bank_macro fakeregfile_64x64

# Pins
set pin_layers {M3 M5}
set side_pin_layers {M4 M6}
set clock_port core_clk
set clock_pin_layer M5
set channel_ports {ch*}
set register_west_ports {op_* idx_* core_rst_n}
set register_east_ports {wb_*}
set west_ports {ring_* scan_in[19] scan_out[19]}
set north_scan_ports {scan_en scan_in[*] scan_out[*]}

# Power grid
set mesh_pitch 20.0
set mesh_width 1.6
set feed_pitch 40.0
set supply_volts 0.63

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree. The trunk runs trunk_rise above the partitions' north edges,
# and the taps of the top's own sinks stand tap_rise above it.
set trunk_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set trunk_rise 2.16
set tap_rise 2.16
set delay_buffer BUFx2_ASAP7_75t_R
set delay_limit 40
set match_tolerance 10.0
set sample_count 100

# Scan: three core_clk chains and one ring_clk chain of the top's own
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set core_chains {16 17 18}
set ring_chains {19}
set scan_band 2.16
set sync_first_stage meta
set sync_second_stage stable

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Read the libraries and the partition views
proc read_libraries {} {
    read_kit_lef
    read_lef $::partition_lef
    read_kit_liberty $::timing_corners
    read_liberty $::partition_liberty
}

# Read the constraints. scan_en stays free in the layout, unlike in sign-off,
# so that its tree is built and the shift paths get hold repair.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports $::scan_enable]
    set_kit_wires
    set_mesh_resistance
}

# Give M8 and M9 the resistance of the extraction rules. The kit leaves them
# without one, which stops the power grid analysis.
proc set_mesh_resistance {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Open the database of an earlier stage
proc open_stage {stage} {
    read_kit_liberty $::timing_corners
    read_liberty $::partition_liberty
    read_db [file join $::result_dir $stage.odb]
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Keep the free ports on their edges: register file ports on the north edge,
# op and idx over the generator and wb over the banks, and the ring with
# its scan chain on the west edge beside the ring node. scan_en and the
# core_clk chains take the north edge, near the partitions' scan pins and
# the ends of the top's own chains.
proc constrain_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [ord::dbu_to_microns [$core xMin]]
    set right [ord::dbu_to_microns [$core xMax]]
    set top [ord::dbu_to_microns [$core yMax]]
    set middle [expr {($left + $right) / 2}]
    set band_bottom 0
    foreach inst [instances_of $::partition] {
        set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
    set north_west [port_names $::register_west_ports]
    set north_east [port_names $::register_east_ports]
    set west [port_names $::west_ports]
    set north_scan {}
    foreach name [port_names $::north_scan_ports] {
        if {$name ni $west} {
            lappend north_scan $name
        }
    }
    set_io_pin_constraint -pin_names $north_west -region top:$left-$middle
    set_io_pin_constraint -pin_names $north_east -region top:$middle-$right
    set_io_pin_constraint -pin_names $west -region left:$band_bottom-$top
    set_io_pin_constraint -pin_names $north_scan -region top:$left-$right
    puts "pins: [llength $north_west] north-west, [llength $north_east] north-east, [llength $north_scan] north, [llength $west] west"
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# Instances of a master, in name order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}
