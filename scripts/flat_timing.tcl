# Flat timing across the hierarchy

foreach name {MODE CORNER TOP TOP_NETLIST TOP_SPEF PARTITION CHAN_NETLIST CHAN_SPEF OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "flat: set MODE, CORNER, TOP, TOP_NETLIST, TOP_SPEF, PARTITION, CHAN_NETLIST, CHAN_SPEF and OUT"
        exit 2
    }
}
set mode $env(MODE)
set corner $env(CORNER)
set sdc_file constraints/$env(TOP)_$mode.sdc
foreach file [list $env(TOP_NETLIST) $env(TOP_SPEF) $env(CHAN_NETLIST) $env(CHAN_SPEF) $sdc_file] {
    if {![file exists $file]} {
        puts stderr "flat: $file does not exist"
        exit 2
    }
}
set label ${mode}_$corner
file mkdir $env(OUT)
set prefix [file join $env(OUT) $label]

# Link both levels flat from their netlists, one corner in the session
source flow/common/library.tcl
read_kit_liberty [list $corner]
read_verilog $env(CHAN_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design $env(TOP)
set partitions [get_cells -quiet -filter "ref_name == $env(PARTITION)" *]
if {![llength $partitions]} {
    puts stderr "flat: $env(TOP) holds no instance of $env(PARTITION)"
    exit 1
}

# Parasitics of the top, then of each partition copy at its own path
read_spef $env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $env(CHAN_SPEF)
}
puts "flat: $label: [llength [get_cells -hierarchical *]] instances, [llength $partitions] partitions read from $env(CHAN_NETLIST)"

# Constraints with the clock tree built, so that clocks are propagated
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $sdc_file}
puts -nonewline $messages
if {[regexp -nocase {error} $messages]} {
    puts stderr "flat: $sdc_file does not read cleanly"
    exit 1
}

# The top's constraints derate only the ROB banks for their typical-only
# view. The partitions' own macros get the same 10% here, as they do in the
# partition's constraints.
set macros [get_lib_cells -quiet */fakeregfile_*]
if {[llength $macros]} {
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
}

# Every net with loads must carry parasitics, or a partition copy was left
# unread. Tie cells' nets are constant and carry no timing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set ties 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        continue
    }
    if {[llength [get_cells -quiet -of_objects $pin -filter "ref_name =~ TIE*"]]} {
        incr ties
    } else {
        lappend missing $name
    }
}
puts "flat: $label: [llength $missing] loaded nets without parasitics, $ties tie nets without"

# Slack of the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt

# Worst paths through the partition pins, into and out of the partitions
set inputs [get_pins -of_objects $partitions -filter "direction == input"]
set outputs [get_pins -of_objects $partitions -filter "direction == output"]
set crossing {}
foreach side {into out_of} pins [list $inputs $outputs] {
    foreach delay {max min} check {setup hold} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        dict set crossing $side $check $slack
        if {[llength $paths]} {
            set path [lindex $paths 0]
            dict set crossing $side ${check}_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
        report_checks -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 > $prefix.$side.$check.rpt
    }
}

# Summary for the run table
set channel [open $prefix.summary w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel [format "setup_wns_ps %.1f" $setup_wns]
puts $channel [format "setup_tns_ps %.1f" $setup_tns]
puts $channel [format "hold_wns_ps %.1f" $hold_wns]
puts $channel [format "hold_tns_ps %.1f" $hold_tns]
foreach side {into out_of} {
    foreach check {setup hold} {
        set slack [dict get $crossing $side $check]
        puts $channel "${side}_${check}_slack_ps [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]"
    }
}
puts $channel "unannotated_nets [llength $missing]"
close $channel

puts [format "flat: %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $setup_wns $setup_tns $hold_wns $hold_tns]
foreach side {into out_of} {
    set words [string map {_ " "} $side]
    foreach check {setup hold} {
        set slack [dict get $crossing $side $check]
        if {$slack eq "none"} {
            puts "flat: $label: no $check path $words the partitions"
        } else {
            puts [format "flat: %s: worst %s path %s the partitions %.1f ps, %s" $label $check $words $slack [dict get $crossing $side ${check}_path]]
        }
    }
}

# Verdict
set failures {}
if {$setup_wns < 0} {
    lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    lappend failures [format "hold WNS %.1f ps" $hold_wns]
}
if {[llength $missing]} {
    lappend failures "[llength $missing] loaded nets without parasitics, such as [lrange $missing 0 2]"
}
if {[llength $failures]} {
    puts "flat: $label FAILED: [join $failures {, }]"
    exit 1
}
puts "flat: $label passed"
exit 0
