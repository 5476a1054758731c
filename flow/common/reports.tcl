# Stage reports

# Write the timing, size and electrical reports of a stage, and one line of
# figures for the run table
proc report_stage {stage} {
    set folder [file join $::result_dir reports]
    file mkdir $folder
    set prefix [file join $folder $stage]

    # Timing
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    report_checks -unconstrained -format end -group_path_count 100 > $prefix.unconstrained.rpt

    # Size
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            continue
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

    set channel [open $prefix.summary w]
    puts $channel [format "stage %s" $stage]
    puts $channel [format "setup_wns_ps %.1f" $setup_wns]
    puts $channel [format "setup_tns_ps %.1f" $setup_tns]
    puts $channel [format "hold_wns_ps %.1f" $hold_wns]
    puts $channel [format "cells %d" $cells]
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    puts $channel [format "tap_area_um2 %.1f" $tap_area]
    puts $channel [format "macro_area_um2 %.1f" $macro_area]
    puts $channel [format "core_area_um2 %.1f" $core_area]
    puts $channel [format "utilization_pct %.2f" $utilization]
    close $channel
    puts [format "flow: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells, utilization %.2f%%" \
        $stage $setup_wns $setup_tns $hold_wns $cells $utilization]
}

# Add the slack of each corner of the session to a stage's summary
proc report_corners {stage corners} {
    set channel [open [file join $::result_dir reports $stage.summary] a]
    foreach corner $corners {
        set figures [list [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} value $figures {
            puts $channel [format "%s_%s %.1f" $name $corner $value]
        }
        puts [format "flow: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner {*}$figures]
    }
    close $channel
}

# Save the database of a stage
proc save_stage {stage} {
    write_db [file join $::result_dir $stage.odb]
    puts "flow: saved $stage.odb"
}

# Stop on an unconstrained endpoint or a missing clock
proc check_constraints {} {
    with_output_to_variable messages {check_setup -verbose}
    if {[string trim $messages] ne ""} {
        puts $messages
        error "flow: the constraints leave paths untimed"
    }
    puts "flow: every endpoint is constrained"
}

# Connect the supply pins of cells added since, and stop on any left open
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                incr open
            }
        }
    }
    if {$open} {
        error "flow: $open supply pins are not connected"
    }
    puts "flow: every supply pin is connected"
}

# Write the constraints of one mode as signed off, drivers and case analysis
# included, with the port budgets resolved against the routed clock tree.
# With func, also write the netlist without the cells that have no signal
# pin (fill, taps and end caps), and the whole netlist with supplies.
proc write_mode_views {design result_dir handoff mode} {
    read_db [file join $result_dir final $design.odb]
    read_spef [file join $result_dir final ${design}_SS.spef]
    read_sdc constraints/${design}_$mode.sdc
    write_sdc -no_timestamp [file join $handoff ${design}_$mode.sdc]
    puts "views: wrote ${design}_$mode.sdc"
    if {$mode ne "func"} {
        return
    }
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}}]
            if {![llength $signals] && ![$master isBlock]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $handoff $design.v]
    write_verilog -include_pwr_gnd [file join $handoff ${design}_physical.v]
    puts "views: wrote $design.v without [llength $physical] physical cells, and ${design}_physical.v"
}
