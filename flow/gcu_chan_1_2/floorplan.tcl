# Channel partition floorplan, release 1.2

source flow/gcu_chan_1_2/setup.tcl
source flow/common_1_2/pins.tcl
set start [clock seconds]

# Read the netlist
read_kit_lef
read_kit_liberty $timing_corners
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]

# Take the die, rows, tracks, pins and register files of release 1.0
set pins [take_floorplan $::env(START_DEF)]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    if {![$inst isPlaced]} {
        error "floorplan: [$inst getName] has no place in $::env(START_DEF)"
    }
}
puts "floorplan: $pins pins locked and [llength $macros] register files placed as in release 1.0"

# Add taps and end caps beside the rows that release 1.0 cut under the macros
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Swap in the scan flops and connect the supplies
scan_swap $scan_enable
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
check_supplies

report_stage 2_floorplan
save_stage 2_floorplan
puts "flow: floorplan took [expr {[clock seconds] - $start}] s"
