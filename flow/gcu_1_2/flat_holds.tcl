# Hold ends of the flat top below the margin, release 1.2

# One mode at one corner: both netlists linked flat, the top's parasitics
# and each partition copy's at its own path, as the flat timing check reads
# them. Writes each end whose hold slack lies under the margin.
source flow/common/library.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set margin $::env(MARGIN)
set sync_margin $::env(SYNC_MARGIN)
read_kit_liberty [list $corner]
read_verilog $::env(CHAN_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design gcu
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == gcu_chan" *]
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(CHAN_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/release_1_2/gcu_$mode.sdc
set macros [get_lib_cells -quiet */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Write the ends under the margin, worst first, and the first stages of
# the synchronizers under theirs
set channel [open $::env(OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max [expr {max($margin, $sync_margin)}]] {
    set end [get_full_name [get_property $path endpoint]]
    if {[get_property $path slack] >= $margin && ![string match */u_sync_*/meta* $end]} {
        continue
    }
    puts $channel [format "%s %s %s %.2f %s" $mode $corner $end [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    incr count
}
close $channel
puts [format "flat: %s %s: %d ends under %.1f ps or synchronizer ends under %.1f ps, hold WNS %.1f ps" $mode $corner $count $margin $sync_margin [worst_slack -min]]
