# Top-level views for integration

source flow/gcu/setup.tcl

set handoff $::env(VIEW_DIR)
file mkdir $handoff
set ::clock_tree_built 1

if {[info exists ::env(CORNER)]} {
    # Time one corner a session, or the model takes the slow corner's clock
    # to output at every corner. The driving cells are taken out of the
    # constraints, because the model would count the clock driver into every
    # arc. scan_en stays free, as in the partition's views, so that the model
    # keeps the shift paths' arcs.
    set corner $::env(CORNER)
    set timing_corners [list $corner]
    set sdc_file [file join $result_dir views ${design}_func.sdc]
    file mkdir [file dirname $sdc_file]
    set channel [open constraints/gcu_func.sdc]
    set text [read $channel]
    close $channel
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
    set channel [open $sdc_file w]
    puts $channel [join $kept \n]
    close $channel

    open_stage final/$design
    read_spef [file join $result_dir final ${design}_$corner.spef]
    write_timing_model -library_name ${design}_$corner -cell_name $design [file join $handoff ${design}_$corner.lib]
    puts "views: wrote ${design}_$corner.lib from the routed top"
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]
        puts "views: wrote $design.lef"
    }
    exit
}

# Write the constraints and netlists of one mode
read_timing_views
write_mode_views $design $result_dir $handoff $::env(MODE)
