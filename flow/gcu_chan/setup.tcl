# Channel partition settings

source flow/common/library.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl

set design gcu_chan
set result_dir $::env(RESULT_DIR)
set sdc_file constraints/gcu_chan_func.sdc
set timing_corners {SS}

# Floorplan. The core is sized for its utilization after routing, height over
# width as the aspect. Its edges lie 2.16 um inside the die, and its height is
# a multiple of 2.16 um, so that rows start on the M2 track pattern (0.27 um)
# and macros flush with the core edges have their M4 pins on track (0.048 um).
set core_utilization 0.54
set core_aspect 2.0
set core_margin 2.16
set core_height_step 2.16
set macro_halo 1.08
set tap_distance 25

# Port buffers, the clock tree, hold cells and repair on global routes grow
# the standard cells from the netlist after scan to the routed partition by
# 9.4 to 10.2% in the three builds sized without a margin (58.2 to 58.6%
# routed), and by 8.4% in one sized with 10% (53.2% routed). The core is sized
# for the cells after scan grown by 9%, which gave 54.0% routed. Taps and
# macros do not grow.
set core_cell_growth 1.09

# Macros, west then east, by instance name
set queue_macro fakeregfile_128x64
set table_macro fakeregfile_64x64

# Pins. Channel ports face the memory fabric on the south edge, all others
# face the top on the north edge, both clear of the macros.
set pin_layers {M3 M5}
set clock_port core_clk
set clock_pin_layer M5
set channel_ports {req_valid req_ready req_addr* req_mask* req_id* rsp_valid rsp_id* rsp_data* rsp_credit}

# Placement. The merge window's compare and update logic gathers between
# the queue macros at about 60% density. Below a density of 0.58 the
# placement misses timing, and cells there are swelled until the routes
# use at most 80% of what the global route can hold, because at the
# placer's default of 100% a few gcell edges there still overflowed.
set place_density 0.58
set place_routing_target 0.8

# Scan
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains 4
set scan_band 2.16
set sync_first_stage meta
set sync_second_stage stable

# Clock tree. Clock wires are estimated on M5, where the upper clock
# levels run, because the kit's default clock wire is three times as
# resistive. The register files' clock pins join the register tree after it
# is built, so that they are clocked with the flops around them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree, at both corners. Hold is also repaired with
# the kit's delay cells, which the library keeps out of every other step for
# their hard pin access, because they take fewer cells than buffers on the
# many port paths that need about 30 ps.
set repair_corners {SS FF}
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The repair on the routed wires keeps a margin for the top's flat timing,
# which reads hold inside the partition a few ps worse than the partition
# alone
set eco_hold_margin 8

# Routing. A quarter of every layer's tracks is held back in the global
# route, as the kit does, for the detailed router's pin access.
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25
set route_top_layer M6
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Read the constraints. scan_en stays free in the layout, unlike in sign-off,
# so that its tree is built and the shift paths get hold repair.
proc read_constraints {} {
    with_output_to_variable messages {read_sdc $::sdc_file}
    puts -nonewline $messages

    # Once the tree is built, the port budgets time the design while the file
    # is read, and warnings on the arcs of a kit cell are printed then. They
    # concern the fast library, not the constraints.
    set messages [regsub -all -line {^.*_ASAP7_75t_[RL] \S+ to \S+:.*$} $messages ""]
    if {[regexp -nocase {warning|error} $messages]} {
        error "flow: $::sdc_file does not read cleanly"
    }
    unset_case_analysis [get_ports $::scan_enable]
    set_kit_wires
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Extract the routed wires and hand them to the timer at every corner of the
# session
proc read_extraction {spef} {
    extract_parasitics -ext_model_file [file join $::kit_platform rcx_patterns.rules]
    write_spef $spef
    if {[llength $::timing_corners] > 1} {
        foreach corner $::timing_corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Repair hold with margin, the delay cells free for this step alone
proc repair_hold {} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
}

# Open the database of an earlier stage
proc open_stage {stage} {
    read_kit_liberty $::timing_corners
    read_db [file join $::result_dir $stage.odb]
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
