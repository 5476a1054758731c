# Channel partition final files

source flow/gcu_chan/setup.tcl
source flow/common/clock.tcl
set start [clock seconds]
set timing_corners {SS TT FF}
set ::clock_tree_built 1
open_stage 7_eco
set folder [file join $result_dir final]
file mkdir $folder

# Write the layout and netlist before the extraction, which drops the
# router's patches. Taps and fillers have no logic and stay out of the netlist.
write_db [file join $folder $design.odb]
write_def [file join $folder $design.def]
set physical {}
foreach master [concat $kit_tap_cell $fill_cells] {
    lappend physical $master
}
write_verilog -remove_cells $physical [file join $folder $design.v]
puts "flow: wrote $design.odb, $design.def and $design.v"

# Extract the wires. The kit has one set of wire rules, so every corner gets
# the same parasitics.
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
write_spef [file join $folder ${design}_SS.spef]
foreach corner {TT FF} {
    file copy -force [file join $folder ${design}_SS.spef] [file join $folder ${design}_$corner.spef]
}
foreach corner $timing_corners {
    read_spef -corner $corner [file join $folder ${design}_$corner.spef]
}
puts "flow: wrote the parasitics of SS, TT and FF"

# Report at each corner
check_constraints
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name $macro_clock_pins {
            lappend macro_pins "[$inst getName]/$name"
        }
    }
}
foreach corner $timing_corners {
    report_insertion core_clk $corner $macro_pins [file join $result_dir reports 8_final.insertion_$corner.rpt]
}
report_stage 8_final
report_corners 8_final $timing_corners
puts "flow: final files took [expr {[clock seconds] - $start}] s"
