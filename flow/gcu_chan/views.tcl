# Channel partition views for the top

source flow/gcu_chan/setup.tcl

# Time one corner a session, or the view takes the slow corner's clock to
# output at every corner. The drivers are left out of the constraints,
# because the view would count the clock driver into every arc.
set corner $::env(CORNER)
set timing_corners [list $corner]
set sdc_without_drivers 1
open_stage $::env(VIEW_SOURCE)
estimate_parasitics -placement

set folder [file join $result_dir views]
file mkdir $folder
write_timing_model -library_name gcu_chan_$corner -cell_name gcu_chan [file join $folder gcu_chan_$corner.lib]
puts "views: wrote gcu_chan_$corner.lib from $::env(VIEW_SOURCE)"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder gcu_chan.lef]
    puts "views: wrote gcu_chan.lef"
}
