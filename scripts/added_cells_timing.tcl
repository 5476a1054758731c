# Hold timing of added cells and boundary arrivals

foreach name {LEVEL MODE CORNER CONSTRAINTS OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "added: set LEVEL, MODE, CORNER, CONSTRAINTS and OUT, with DATABASE and SPEF for gcu_chan, or\
            TOP_NETLIST, TOP_SPEF, CHAN_NETLIST, CHAN_SPEF and REFERENCE for gcu"
        exit 2
    }
}
set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)
set label ${level}_${mode}_$corner
if {$level eq "gcu_chan"} {
    set needed {DATABASE SPEF}
    set sdc_file [file join $env(CONSTRAINTS) gcu_chan_$mode.sdc]
} elseif {$level eq "gcu"} {
    set needed {TOP_NETLIST TOP_SPEF CHAN_NETLIST CHAN_SPEF REFERENCE}
    set sdc_file [file join $env(CONSTRAINTS) gcu_$mode.sdc]
} else {
    puts stderr "added: LEVEL is gcu_chan or gcu, not $level"
    exit 2
}
set input_files [list $sdc_file]
foreach name $needed {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "added: $label needs $needed"
        exit 2
    }
    lappend input_files $env($name)
}
set endpoints_file ""
if {[info exists env(ENDPOINTS)] && $env(ENDPOINTS) ne ""} {
    set endpoints_file $env(ENDPOINTS)
    lappend input_files $endpoints_file
}
foreach file $input_files {
    if {![file exists $file]} {
        puts stderr "added: $file does not exist"
        exit 2
    }
}
file mkdir $env(OUT)
set prefix [file join $env(OUT) $label]

proc fail {message} {
    puts "added: $::label FAILED: $message"
    exit 1
}

# Both levels' constraints set this hold uncertainty on every clock
set hold_uncertainty 8.0
set partition_master gcu_chan

# Read one corner, the partition alone or the top flat
source flow/common/library.tcl
read_kit_liberty [list $corner]
if {$level eq "gcu_chan"} {
    read_db $env(DATABASE)
    read_spef $env(SPEF)
} else {
    read_verilog $env(CHAN_NETLIST)
    read_verilog $env(TOP_NETLIST)
    link_design gcu
    set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
    if {$partitions ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
        fail "the top holds the partitions {$partitions}, not u_chan0 to u_chan3"
    }
    read_spef $env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $env(CHAN_SPEF)
    }
}
puts "added: $label: [llength [get_cells -hierarchical *]] instances read"

set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $sdc_file}
puts -nonewline $messages
if {[regexp -nocase {error} $messages]} {
    fail "$sdc_file does not read cleanly"
}
set port_clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]

# Derate the partitions' macros as the top's banks
if {$level eq "gcu"} {
    set macros [get_lib_cells -quiet */fakeregfile_*]
    if {[llength $macros]} {
        set_timing_derate -early 0.90 -cell_delay $macros
        set_timing_derate -late 1.10 -cell_delay $macros
    }
}
puts [format "added: %s: hold WNS %.2f ps" $label [worst_slack -min]]

# Arrival at a pin from a rising clock edge, {early late}
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set early ""
    set late ""
    foreach line [split $text \n] {
        if {![regexp "^\\($clock \\^\\)" $line]} {
            continue
        }
        foreach {edge times} [lrange [split [string trim [regsub {^\([^)]*\)} $line ""]]] 0 end] {
            if {[scan $times %f:%f first second] != 2} {
                continue
            }
            set early [expr {$early eq "" ? $first : min($early, $first)}]
            set late [expr {$late eq "" ? $second : min($late, $second)}]
        }
    }
    list $early $late
}

# Write and read tables
source [file join [file dirname [info script]] added_cells_csv.tcl]

proc read_csv {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields {}
        while {$line ne ""} {
            if {[regexp {^"((?:[^"]|"")*)"(?:,|$)(.*)$} $line -> field line]} {
                lappend fields [string map {\"\" \"} $field]
            } elseif {[regexp {^([^,]*)(?:,|$)(.*)$} $line -> field line]} {
                lappend fields $field
            } else {
                fail "$file: cannot read $line"
            }
        }
        lappend rows $fields
    }
    return $rows
}

proc copy_of {name} {
    expr {[regexp {^(u_chan\d)/} $name -> copy] ? $copy : ""}
}

# Rank a path by its ends, as the classes do
proc port_side {name} {
    global level
    if {$level eq "gcu_chan"} {
        foreach pattern {arr_* ret_grant* ret_pri* cfg_* core_rst_n ret_valid* ret_slot* ret_data* evt_*} {
            if {[string match $pattern $name]} {
                return boundary
            }
        }
    }
    return outside
}

proc point_kind {pin} {
    global level
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [port_side $name]
    }
    if {$level eq "gcu" && [copy_of $name] ne ""} {
        return boundary
    }
    return register
}

proc path_class {start end end_pin} {
    if {"outside" in [list $start $end]} {
        return 1
    }
    if {"boundary" in [list $start $end]} {
        return 2
    }
    if {[regexp {/SI$} $end_pin]} {
        return 4
    }
    return 3
}

# Time the endpoints behind hold cells. A chain has one driver, so the
# earliest data at its endpoint comes through its start. Arrivals are read
# at the two pins, not from the path's points, because the timer cannot
# read back the points of some paths in a flat hierarchy.
if {$endpoints_file ne ""} {
    set rows {}
    set timed 0
    set untimed 0
    set endpoints [read_csv $endpoints_file]
    puts "added: $label: timing [llength $endpoints] endpoints of $endpoints_file"
    foreach row $endpoints {
        lassign $row class chain_class subclass root root_kind endpoint endpoint_kind hold_cells other_buffers
        set options [list -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {$root_kind eq "port"} {
            set root_object [get_ports -quiet $root]
            lappend options -from $root_object
        } else {
            set root_object [get_pins -quiet $root]
            lappend options -through $root_object
        }
        if {$endpoint_kind eq "port"} {
            set end_object [get_ports -quiet $endpoint]
            lappend options -to $end_object
        } else {
            set end_object [get_pins -quiet $endpoint]
            lappend options [expr {$endpoint_kind eq "register" ? "-to" : "-through"}] $end_object
        }
        if {![llength $root_object] || ![llength $end_object]} {
            fail "no pin or port $root or $endpoint"
        }
        set paths [find_timing_paths {*}$options]
        if {![llength $paths]} {
            incr untimed
            lappend rows [concat $row [list untimed "" "" "" "" "" "" "" ""]]
            continue
        }
        set path [lindex $paths 0]
        set clock [get_name [get_property $path startpoint_clock]]
        set root_arrival [lindex [arrival $root_object $clock] 0]
        set end_arrival [lindex [arrival $end_object $clock] 0]
        if {$root_arrival eq "" || $end_arrival eq ""} {
            fail "no arrival of data launched by $clock at $root or $endpoint"
        }
        set slack [get_property $path slack]
        set delay [expr {$end_arrival - $root_arrival}]
        set start_pin [get_property $path startpoint]
        set end_pin [get_property $path endpoint]
        set worst_class [path_class [point_kind $start_pin] [point_kind $end_pin] [get_full_name $end_pin]]
        incr timed
        lappend rows [concat $row [list timed [format %.2f $root_arrival] [format %.2f $end_arrival] [format %.2f $delay] \
            [format %.2f $slack] [format %.2f [expr {$delay - $slack}]] [get_full_name $start_pin] [get_full_name $end_pin] \
            $worst_class]]
    }
    write_csv $prefix.hold.csv {class path_class subclass root root_kind endpoint endpoint_kind hold_cells other_buffers
        status root_arrival_ps endpoint_arrival_ps chain_delay_ps slack_ps needed_delay_ps path_start path_end worst_path_class} $rows
    puts "added: $label: $timed endpoints timed, $untimed without a hold path in this mode, written to $prefix.hold.csv"
}

# Write the partition's budget reference
if {$level eq "gcu_chan"} {
    if {![info exists ::outside] || [lsearch -exact $::outside -reference_pin] < 0} {
        fail "$sdc_file gave its port budgets no reference pin"
    }
    set reference [get_full_name [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]]
    lassign [arrival [get_pins $reference] $port_clock] early late
    set channel [open $prefix.reference w]
    puts $channel "clock $port_clock"
    puts $channel "reference_pin $reference"
    puts $channel [format "reference_early_ps %.3f" $early]
    puts $channel [format "reference_late_ps %.3f" $late]
    puts $channel [format "mean_arrival_ps %.3f" [mean_clock_arrival $port_clock]]
    close $channel
    puts [format "added: %s: budgets count from %s, clock at %.2f to %.2f ps, mean at the registers %.2f ps" \
        $label $reference $early $late [mean_clock_arrival $port_clock]]
    exit 0
}

# Measure the boundary of every copy. Both directions count from the clock
# at the register that the partition's budgets count from: its early arrival
# for inputs and its late arrival for outputs, as the timer applies a
# reference pin.
set channel [open $env(REFERENCE)]
set reference [dict create {*}[read $channel]]
close $channel
if {![dict exists $reference reference_pin] || [dict get $reference clock] ne $port_clock} {
    fail "$env(REFERENCE) names no reference pin of $port_clock"
}
set groups {
    input arr_valid* input arr_addr* input arr_slot* input arr_end* input ret_grant* input ret_pri* input cfg_*
    input core_rst_n output ret_valid* output ret_slot* output ret_data* output arr_credit* output evt_*
}
set rows {}
foreach partition $partitions {
    set reference_pin "$partition/[dict get $reference reference_pin]"
    lassign [arrival [get_pins $reference_pin] $port_clock] reference_early reference_late
    lassign [arrival [get_pins $partition/core_clk] $port_clock] clock_early clock_late
    if {$reference_early eq "" || $clock_early eq ""} {
        fail "no arrival of $port_clock at $reference_pin or $partition/core_clk"
    }
    puts [format "added: %s: %s clock pin %.2f to %.2f ps, reference register %.2f to %.2f ps" \
        $label $partition $clock_early $clock_late $reference_early $reference_late]
    foreach {direction pattern} $groups {
        set pins [get_pins -quiet $partition/$pattern -filter "direction == $direction"]
        if {![llength $pins]} {
            fail "$partition has no $direction pin $pattern"
        }
        foreach pin $pins {
            set name [get_full_name $pin]
            if {$direction eq "input"} {
                set data [lindex [arrival $pin $port_clock] 0]
                if {$data eq ""} {
                    lappend rows [list $partition $pattern $name $direction none "" "" "" "" \
                        [format %.2f $clock_early] [format %.2f $reference_early] [format %.2f $reference_late]]
                    continue
                }
                lappend rows [list $partition $pattern $name $direction timed [format %.2f $data] "" "" \
                    [format %.2f [expr {$data - $reference_early}]] [format %.2f $clock_early] \
                    [format %.2f $reference_early] [format %.2f $reference_late]]
                continue
            }

            # Turn the earliest arrival that the top takes into a minimum
            # output delay. The partition's check adds its own uncertainty
            # on top of the top's, so it is given back here.
            set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                lappend rows [list $partition $pattern $name $direction none "" "" "" "" \
                    [format %.2f $clock_early] [format %.2f $reference_early] [format %.2f $reference_late]]
                continue
            }
            set path [lindex $paths 0]
            set data [lindex [arrival $pin $port_clock] 0]
            if {$data eq ""} {
                fail "no arrival of data launched by $port_clock at $name"
            }
            set slack [get_property $path slack]
            set earliest [expr {$data - $slack}]
            lappend rows [list $partition $pattern $name $direction timed [format %.2f $data] [format %.2f $slack] \
                [get_full_name [get_property $path endpoint]] \
                [format %.2f [expr {$reference_late + $hold_uncertainty - $earliest}]] [format %.2f $clock_early] \
                [format %.2f $reference_early] [format %.2f $reference_late]]
        }
    }
}
write_csv $prefix.boundary.csv {copy group pin direction status data_arrival_ps hold_slack_ps capture min_delay_ps
    clock_pin_early_ps reference_early_ps reference_late_ps} $rows
puts "added: $label: [llength $rows] partition pins written to $prefix.boundary.csv"
exit 0
