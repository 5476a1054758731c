# Timing model against the routed level

set level $::env(LEVEL)
set corner $::env(CORNER)
set side $::env(SIDE)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set name ${level}_$corner
set ::clock_tree_built 1

# Data and clock slews at the ports, and the largest disagreement of each
# arc kind. The low slew is that of a strong driver, the high one the
# sign-off limit of a clock pin. A setup or late clock-to-output error
# moves the top's setup slack on every path through the pin, so it is held
# to the 20 ps that the skew budget keeps spare between the levels. A hold
# or early clock-to-output error is held to 5 ps, the margin that the top's
# hold repair on its routed wires keeps, below the partition's 8 ps.
set slews {10 60}
set tolerances {setup 20 late 20 hold 5 early 5}

proc kind_of {check} {
    lindex [split $check _] 0
}

# Slack of every port through the model's arc kinds, rise and fall, at
# each slew
proc measure_ports {slews file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set channel [open $file w]
    set count 0
    foreach slew $slews {
        set_input_transition $slew [all_inputs]
        set objects {}
        foreach object [get_ports *] {
            dict set objects [get_full_name $object] $object
        }
        foreach port [lsort -dictionary [dict keys $objects]] {
            if {$port in $clock_ports} {
                continue
            }
            set object [dict get $objects $port]
            set direction [get_property $object direction]
            if {$direction ni {input output}} {
                continue
            }
            if {$direction eq "input"} {
                set checks {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall}
            } else {
                set checks {late_rise slack_max_rise late_fall slack_max_fall early_rise slack_min_rise early_fall slack_min_fall}
            }
            foreach {check property} $checks {
                set slack [get_property $object $property]
                if {[string is double -strict $slack] && abs($slack) < 1e6} {
                    set slack [format %.2f $slack]
                } else {
                    set slack none
                }
                puts $channel "$slew $port $check $slack"
                incr count
            }
        }
    }
    close $channel
    puts "model: measured $count port arcs at slews of [join $slews { and }] ps into $file"
}

# Clocks of a port, from its arrivals or required times
proc port_clocks {report port} {
    with_output_to_variable text {$report $port}
    regexp -all -inline {\((\S+) ([\^v])\)} $text
}

if {$side eq "routed"} {
    # Read the routed level at one corner, with the constraints that its
    # model was written from
    source flow/$level/setup.tcl
    set timing_corners [list $corner]
    if {$level eq "gcu"} {
        set sdc_file $::env(MODEL_SDC)
    } else {
        set sdc_without_drivers 1
    }
    open_stage final/$design
    read_spef [file join $result_dir final ${design}_$corner.spef]

    # Move every port budget to 0 at the clock port, so that the slack at a
    # port is what the model's arcs stand for. The clocks of every port are
    # read before any is changed, which would time the design again.
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set budgets {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set report [expr {$direction eq "input" ? "report_arrival" : "report_required"}]
        set edges [lsort -unique [lmap {match clock edge} [port_clocks $report $port] {list $clock $edge}]]
        if {[get_full_name $port] ni $clock_ports} {
            lappend budgets $port $direction $edges
        }
    }

    # Take the budgets off ports that no clock reaches, such as outputs
    # tied to a constant, since their references may not exist in the model
    suppress_message STA 3442
    foreach {port direction edges} $budgets {
        if {![llength $edges]} {
            foreach clock [all_clocks] {
                foreach fall {{} -clock_fall} {
                    unset_${direction}_delay -clock $clock {*}$fall $port
                }
            }
        }
    }
    unsuppress_message STA 3442
    foreach {port direction edges} $budgets {
        foreach edge $edges {
            lassign $edge clock mark
            set fall [expr {$mark eq "v" ? "-clock_fall" : ""}]
            if {$direction eq "input"} {
                unset_input_delay -clock $clock {*}$fall $port
                set_input_delay 0 -clock $clock {*}$fall -add_delay $port
            } else {
                unset_output_delay -clock $clock {*}$fall $port
                set_output_delay 0 -clock $clock {*}$fall -add_delay $port
            }
        }
    }
    # Take off the setup exceptions that start or end at a port. A maximum
    # delay that ignores clock latency (the resets) would read the latency
    # inside the model as zero, so the model would look wrong where only the
    # exception differs. Hold exceptions stay, as the model was written
    # with them.
    unset_path_exceptions -setup -from [all_inputs]
    unset_path_exceptions -setup -to [all_outputs]
    set moved [llength [lmap {port direction edges} $budgets {expr {[llength $edges] ? 1 : [continue]}}]]
    puts "model: moved the budgets of $moved ports to 0 at the clock ports"
    write_sdc -no_timestamp [file join $check_dir $name.sdc]
    measure_ports $slews [file join $check_dir $name.routed]
    exit
}

# Read the model in a wrapper with the level's ports, and time it with the
# constraints that the routed side wrote
source flow/common/library.tcl
read_lef $kit_tech_lef
read_lef $::env(MODEL_LEF)
read_kit_liberty [list $corner]
read_liberty $::env(MODEL)
set design $level
set channel [open [file join $::env(RESULT_DIR) final $design.v]]
set ports {}
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
        lappend ports $port
        lappend declarations "    $direction $range$port;"
    } elseif {[llength $ports]} {
        break
    }
}
close $channel
set wrapper [file join $check_dir ${design}_model.v]
set channel [open $wrapper w]
puts $channel "module ${design}_model ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $design u_model ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_model
read_sdc [file join $check_dir $name.sdc]
measure_ports $slews [file join $check_dir $name.model]

# Compare every port arc with the routed level
proc read_table {file} {
    set table {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line slew port check slack
        dict set table [list $slew $port $check] $slack
    }
    close $channel
    return $table
}
set routed [read_table [file join $check_dir $name.routed]]
set model [read_table [file join $check_dir $name.model]]
set worst {}
set failures {}
set compared 0
dict for {key reference} $routed {
    lassign $key slew port check
    set kind [kind_of $check]
    if {![dict exists $model $key]} {
        lappend failures "$port $check at $slew ps: no such arc in the model"
        continue
    }
    set value [dict get $model $key]
    if {$reference eq "none" && $value eq "none"} {
        continue
    }
    if {$reference eq "none" || $value eq "none"} {
        lappend failures "$port $check at $slew ps: routed $reference, model $value"
        continue
    }
    incr compared
    set error [expr {$value - $reference}]
    if {![dict exists $worst $kind] || abs($error) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $error $port $check $slew]
    }
    if {abs($error) > [dict get $tolerances $kind]} {
        lappend failures [format "%s %s at %s ps: model %+.2f ps against the routed level (slack %.2f, model %.2f)" \
            $port $check $slew $error $reference $value]
    }
}
dict for {key value} $model {
    if {![dict exists $routed $key]} {
        lappend failures "[join $key { }]: in the model only"
    }
}

set channel [open [file join $check_dir $name.rpt] w]
foreach kind {setup hold late early} {
    if {[dict exists $worst $kind]} {
        lassign [dict get $worst $kind] error port check slew
        set line [format "model: %s %s, worst %-5s %+7.2f ps (tolerance %d) at %s %s, %s ps" \
            $level $corner $kind $error [dict get $tolerances $kind] $port $check $slew]
    } else {
        set line "model: $level $corner, no $kind arc compared"
        lappend failures "no $kind arc compared"
    }
    puts $line
    puts $channel $line
}
foreach failure [lrange $failures 0 19] {
    puts "model: FAILED $failure"
    puts $channel "FAILED $failure"
}
close $channel
if {[llength $failures] || !$compared} {
    puts "model: FAILED, $level at $corner has [llength $failures] arcs outside the tolerance or missing, of $compared compared"
    exit 1
}
puts "model: passed, $level at $corner agrees with its routed level on $compared port arcs"
