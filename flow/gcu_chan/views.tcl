# Channel partition views

source flow/gcu_chan/setup.tcl

if {[info exists ::env(MODE)]} {
    # Write the constraints and netlists of one mode
    set handoff $::env(VIEW_DIR)
    file mkdir $handoff
    set ::clock_tree_built 1
    read_kit_liberty SS
    write_mode_views $design $result_dir $handoff $::env(MODE)
    exit
}

# Time one corner a session, or the view takes the slow corner's clock to
# output at every corner. The drivers are left out of the constraints,
# because the view would count the clock driver into every arc.
set corner $::env(CORNER)
set timing_corners [list $corner]
set sdc_without_drivers 1
set ::clock_tree_built 1
open_stage final/$design
read_spef [file join $result_dir final ${design}_$corner.spef]

set folder [file join $result_dir views]
file mkdir $folder
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $folder ${design}_$corner.lib]
puts "views: wrote ${design}_$corner.lib from the routed partition"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
    puts "views: wrote $design.lef"
}
