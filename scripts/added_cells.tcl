# Classes of the cells that a layout adds

foreach name {LEVEL DATABASE NAMES OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "added: set LEVEL (gcu_chan or gcu), DATABASE, NAMES and OUT"
        exit 2
    }
}
set level $env(LEVEL)
if {$level ni {gcu_chan gcu}} {
    puts stderr "added: LEVEL is gcu_chan or gcu, not $level"
    exit 2
}
set input_files [list $env(DATABASE) $env(NAMES)]
foreach name {KEPT_NAMES ECO_PLAN} {
    if {[info exists env($name)] && $env($name) ne ""} {
        lappend input_files $env($name)
    }
}
foreach file $input_files {
    if {![file exists $file]} {
        puts stderr "added: $file does not exist"
        exit 2
    }
}
file mkdir $env(OUT)

# Cones recurse once a logic level
interp recursionlimit {} 20000

proc fail {message} {
    puts "added: $::level FAILED: $message"
    exit 1
}

proc plain {name} {
    string map {\\ ""} $name
}

# Port groups and units of each level
set outside_ports(gcu_chan) {req_* rsp_* scan_in* scan_out* scan_en}
set boundary_ports(gcu_chan) {arr_valid* arr_addr* arr_slot* arr_end* ret_grant* ret_pri* cfg_* core_rst_n
    ret_valid* ret_slot* ret_data* arr_credit* evt_*}
set clock_ports(gcu_chan) {core_clk}
set outside_ports(gcu) {op_valid op_ready op_data* idx_valid idx_ready idx_data* wb_valid wb_mask* wb_data*
    ch*_req_* ch*_rsp_* ring_in_* ring_out_* scan_in* scan_out* scan_en core_rst_n ring_rst_n}
set boundary_ports(gcu) {}
set clock_ports(gcu) {core_clk ring_clk}
set units(gcu_chan) {u_eq u_window u_req u_rsp u_table0 u_table1}
set units(gcu) {u_ingress u_agen u_steer u_rob u_wb u_ring u_ring_core u_reset
    u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7 u_chan0 u_chan1 u_chan2 u_chan3}
set partition_master gcu_chan

# Kinds of added cells by name
set added_kinds {
    clock {^(clkbuf_|clkload|clock_|macro_clock_buffer_)}
    hold {^hold\d+$}
    repair {^(rebuffer|load_slew|wire|remap|split|max_length)\d+$}
    ports {^(port_)?(input|output)\d+$}
}
set eco_kinds {
    {eco hold} {^eco_hold\d+$}
    {eco repair} {^eco_(u_\w+/)?(rebuffer|load_slew|wire|remap|split|max_length)\d+$}
    {eco logic} {^eco_\d+$}
}
set buffer_kinds {hold repair ports {eco hold} {eco repair}}
set sequential {^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)|^fakeregfile_}

proc port_group {name} {
    global level outside_ports boundary_ports clock_ports
    foreach group {outside boundary clock} {
        foreach pattern [set ${group}_ports($level)] {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# Read the synthesized names. After the ECO the layout keeps some cells
# under the names of the netlist that the ECO started from, so those names
# count as synthesized as well.
proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}
foreach name [read_names $env(NAMES)] {
    set synthesized($name) 1
}
puts "added: $level: [array size synthesized] synthesized names from $env(NAMES)"
if {[info exists env(KEPT_NAMES)] && $env(KEPT_NAMES) ne ""} {
    foreach name [read_names $env(KEPT_NAMES)] {
        if {![info exists synthesized($name)]} {
            set earlier($name) 1
        }
    }
    puts "added: $level: [array size earlier] names only in $env(KEPT_NAMES)"
}
set eco_source {}
if {[info exists env(ECO_PLAN)] && $env(ECO_PLAN) ne ""} {
    set channel [open $env(ECO_PLAN)]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "CELL"} {
            if {[llength $fields] != 4} {
                fail "$env(ECO_PLAN): cannot read the line $line"
            }
            dict set eco_source [plain [lindex $fields 1]] [plain [lindex $fields 3]]
        }
    }
    close $channel
    puts "added: $level: [dict size $eco_source] ECO cells named in $env(ECO_PLAN)"
}

read_db $env(DATABASE)
set block [ord::get_db_block]
puts "added: $level: read $env(DATABASE)"

# Sort placed cells by role
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
        dict incr counts fill
        continue
    }
    if {[regexp {^TAPCELL} $master]} {
        dict incr counts taps
        continue
    }
    set master_of($name) $master
    set leaf [lindex [split $name /] end]
    set role ""
    if {[info exists synthesized($name)]} {
        set role synthesized
    } elseif {[info exists earlier($name)]} {
        set role synthesized
        dict incr counts kept
    } elseif {[dict size $eco_source] && [string match eco_* $name]} {
        foreach {kind pattern} $eco_kinds {
            if {[regexp $pattern $name]} {
                set role $kind
                break
            }
        }
    } elseif {[string match TIE* $master]} {
        set role ties
    } else {
        foreach {kind pattern} $added_kinds {
            if {[regexp $pattern $leaf]} {
                set role $kind
                break
            }
        }
    }
    if {$role eq ""} {
        fail "placed cell $name ($master) is neither synthesized nor of a kind that the flow adds"
    }
    set role_of($name) $role
    dict incr counts placed
}
set synthesized_placed 0
foreach name [array names role_of] {
    if {$role_of($name) eq "synthesized"} {
        incr synthesized_placed
    }
}
puts "added: $level: [dict get $counts placed] placed cells, $synthesized_placed synthesized, [dict get $counts taps] taps, [dict get $counts fill] fill"

# Find a cell's unit. ECO logic takes the unit of the cell it stands for.
proc unit_of {name} {
    global level units eco_source
    if {[dict exists $eco_source $name]} {
        set name [dict get $eco_source $name]
    }
    set first [lindex [split $name /] 0]
    if {[string match eco_* $first]} {
        set first [string range $first 4 end]
    }
    if {$first in $units($level)} {
        return $first
    }
    if {[llength [split $name /]] == 1} {
        return level
    }
    fail "$name belongs to no unit of the level"
}

# Map the signal nets, pins as {inst NAME PIN} or {port NAME}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set net_name [$net getName]
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![info exists role_of($inst_name)]} {
            continue
        }
        set pin [list inst $inst_name [[$iterm getMTerm] getName]]
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $pin
            lappend outputs($inst_name) $net_name
        } else {
            lappend sinks $pin
            lappend inputs($inst_name) [list [lindex $pin 2] $net_name]
        }
    }
    foreach bterm [$net getBTerms] {
        set port [list port [$bterm getName]]
        if {[port_group [$bterm getName]] eq ""} {
            fail "port [$bterm getName] is in no port group of the level"
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $port
        } else {
            lappend sinks $port
        }
    }
    if {[llength $drivers] > 1} {
        fail "net $net_name has [llength $drivers] drivers"
    }
    set driver_of($net_name) [lindex $drivers 0]
    set sinks_of($net_name) $sinks
}
puts "added: $level: [array size driver_of] signal nets"

# Registers, latches, clock gates, macros and partitions
proc is_sequential {name} {
    global master_of sequential partition_master
    expr {[regexp $sequential $master_of($name)] || $master_of($name) eq $partition_master}
}

# Added buffers and delay cells
proc is_buffer {name} {
    global role_of buffer_kinds inputs outputs
    expr {$role_of($name) in $buffer_kinds && [info exists inputs($name)] && [llength $inputs($name)] == 1
        && [info exists outputs($name)] && [llength $outputs($name)] == 1}
}

# Starts behind a net and ends ahead of it, through combinational cells, as
# bits. Starts: 1 an outside port, 2 a register or macro, 4 and up the
# boundary. Ends: 1 an outside port, 2 register data or a macro, 4 a scan
# input SI, 8 and up the boundary. At the top each partition copy has a
# boundary bit of its own.
proc copy_bit {name base} {
    global level
    if {$level eq "gcu_chan"} {
        return $base
    }
    expr {$base << [string index $name end]}
}

proc fanin {net} {
    global fanin_of driver_of role_of inputs master_of partition_master
    if {[info exists fanin_of($net)]} {
        return $fanin_of($net)
    }
    set fanin_of($net) 0
    set driver $driver_of($net)
    set bits 0
    if {[lindex $driver 0] eq "port"} {
        switch [port_group [lindex $driver 1]] {
            outside { set bits 1 }
            boundary { set bits 4 }
        }
    } elseif {[lindex $driver 0] eq "inst"} {
        set name [lindex $driver 1]
        if {$role_of($name) in {clock ties}} {
            set bits 0
        } elseif {$master_of($name) eq $partition_master} {
            set bits [copy_bit $name 4]
        } elseif {[is_sequential $name]} {
            set bits 2
        } elseif {[info exists inputs($name)]} {
            foreach input $inputs($name) {
                set bits [expr {$bits | [fanin [lindex $input 1]]}]
            }
        }
    }
    set fanin_of($net) $bits
}

proc fanout_pin {sink} {
    global outputs role_of master_of partition_master
    if {[lindex $sink 0] eq "port"} {
        switch [port_group [lindex $sink 1]] {
            outside { return 1 }
            boundary { return 8 }
        }
        return 0
    }
    lassign $sink kind name pin
    if {$role_of($name) in {clock ties}} {
        return 0
    }
    if {$master_of($name) eq $partition_master} {
        return [copy_bit $name 8]
    }
    if {[is_sequential $name]} {
        return [expr {$pin eq "SI" ? 4 : 2}]
    }
    set bits 0
    if {[info exists outputs($name)]} {
        foreach net $outputs($name) {
            set bits [expr {$bits | [fanout $net]}]
        }
    }
    return $bits
}

proc fanout {net} {
    global fanout_of sinks_of
    if {[info exists fanout_of($net)]} {
        return $fanout_of($net)
    }
    set fanout_of($net) 0
    set bits 0
    foreach sink $sinks_of($net) {
        set bits [expr {$bits | [fanout_pin $sink]}]
    }
    set fanout_of($net) $bits
}

# Boundary pin groups behind a net and ahead of a pin, as bits, a bit for
# each group of the partition's boundary ports and, at the top, for each
# partition copy
set pin_groups $boundary_ports(gcu_chan)

proc group_bit {pin copy} {
    global pin_groups
    set index 0
    foreach pattern $pin_groups {
        if {[string match $pattern $pin]} {
            return [expr {1 << ($copy * [llength $pin_groups] + $index)}]
        }
        incr index
    }
    return 0
}

proc group_fanin {net} {
    global group_fanin_of driver_of role_of inputs master_of partition_master level
    if {[info exists group_fanin_of($net)]} {
        return $group_fanin_of($net)
    }
    set group_fanin_of($net) 0
    set driver $driver_of($net)
    set bits 0
    if {[lindex $driver 0] eq "port"} {
        if {$level eq "gcu_chan"} {
            set bits [group_bit [lindex $driver 1] 0]
        }
    } elseif {[lindex $driver 0] eq "inst"} {
        lassign $driver kind name pin
        if {$role_of($name) in {clock ties}} {
            set bits 0
        } elseif {$master_of($name) eq $partition_master} {
            set bits [group_bit $pin [string index $name end]]
        } elseif {![is_sequential $name] && [info exists inputs($name)]} {
            foreach input $inputs($name) {
                set bits [expr {$bits | [group_fanin [lindex $input 1]]}]
            }
        }
    }
    set group_fanin_of($net) $bits
}

proc group_fanout_pin {sink} {
    global outputs role_of master_of partition_master level
    if {[lindex $sink 0] eq "port"} {
        return [expr {$level eq "gcu_chan" ? [group_bit [lindex $sink 1] 0] : 0}]
    }
    lassign $sink kind name pin
    if {$role_of($name) in {clock ties}} {
        return 0
    }
    if {$master_of($name) eq $partition_master} {
        return [group_bit $pin [string index $name end]]
    }
    if {[is_sequential $name]} {
        return 0
    }
    set bits 0
    if {[info exists outputs($name)]} {
        foreach net $outputs($name) {
            set bits [expr {$bits | [group_fanout $net]}]
        }
    }
    return $bits
}

proc group_fanout {net} {
    global group_fanout_of sinks_of
    if {[info exists group_fanout_of($net)]} {
        return $group_fanout_of($net)
    }
    set group_fanout_of($net) 0
    set bits 0
    foreach sink $sinks_of($net) {
        set bits [expr {$bits | [group_fanout_pin $sink]}]
    }
    set group_fanout_of($net) $bits
}

# Rank hold paths by their ends: an outside port first, then the boundary,
# then a scan input
proc boundary_sides {start end} {
    global level
    set sides {}
    set index 0
    foreach copy [expr {$level eq "gcu_chan" ? {top} : {u_chan0 u_chan1 u_chan2 u_chan3}}] {
        if {$start & (4 << $index)} {
            lappend sides "from $copy"
        }
        if {$end & (8 << $index)} {
            lappend sides "into $copy"
        }
        incr index
    }
    return [join $sides +]
}

proc hold_class {start end} {
    set sides {}
    if {($start & 1) || ($end & 1)} {
        if {$start & 1} { lappend sides from }
        if {$end & 1} { lappend sides to }
        set boundary [boundary_sides $start $end]
        return [list 1 "outside port, [join $sides +][expr {$boundary eq "" ? "" : ", $boundary"}]"]
    }
    if {($start & ~3) || ($end & ~7)} {
        return [list 2 [boundary_sides $start $end]]
    }
    if {$end & 4} {
        return [list 4 "scan input"]
    }
    return [list 3 "register to register"]
}

set rank {1 0 2 1 4 2 3 3}
proc higher {left right} {
    global rank
    expr {[dict get $rank $left] <= [dict get $rank $right] ? $left : $right}
}

# Name pins as the timer does
proc pin_name {pin} {
    if {[lindex $pin 0] eq "port"} {
        return [plain [lindex $pin 1]]
    }
    return "[plain [lindex $pin 1]]/[lindex $pin 2]"
}

# Kind and unit of a pin
proc pin_kind {pin} {
    global master_of partition_master
    if {[lindex $pin 0] eq "port"} {
        return port
    }
    set name [lindex $pin 1]
    if {$master_of($name) eq $partition_master} {
        return boundary
    }
    expr {[is_sequential $name] ? "register" : "logic"}
}

proc pin_unit {pin} {
    global role_of
    if {[lindex $pin 0] eq "port"} {
        return port
    }
    set name [lindex $pin 1]
    if {$role_of($name) in {clock ties}} {
        return $role_of($name)
    }
    unit_of $name
}

# Find the root of every buffer tree
set buffers [lsort [lmap name [array names role_of] {expr {[is_buffer $name] ? $name : [continue]}}]]
foreach name $buffers {
    set net [lindex $inputs($name) 0 1]
    set seen {}
    while {[lindex $driver_of($net) 0] eq "inst" && [is_buffer [lindex $driver_of($net) 1]]} {
        set up [lindex $driver_of($net) 1]
        if {[dict exists $seen $up]} {
            fail "buffers around $up form a loop"
        }
        dict set seen $up 1
        set net [lindex $inputs($up) 0 1]
    }
    set roots($net) 1
}
puts "added: $level: [llength $buffers] added buffers in [array size roots] trees"

# Walk a tree from its root
proc walk {net path} {
    global sinks_of outputs tree_sinks tree_buffers tree_nets buffer_sinks
    lappend tree_nets $net
    foreach sink $sinks_of($net) {
        if {[lindex $sink 0] eq "inst" && [is_buffer [lindex $sink 1]]} {
            set name [lindex $sink 1]
            lappend tree_buffers $name
            walk [lindex $outputs($name) 0] [concat $path [list $name]]
        } else {
            lappend tree_sinks [list $sink $path]
            foreach buffer $path {
                lappend buffer_sinks($buffer) $sink
            }
        }
    }
}

set cell_rows {}
set endpoint_rows {}
set tree_rows {}
set tree_net_rows {}
set placed_buffers 0
foreach root [lsort [array names roots]] {
    set tree_sinks {}
    set tree_buffers {}
    set tree_nets {}
    array unset buffer_sinks
    walk $root {}
    incr placed_buffers [llength $tree_buffers]
    set driver $driver_of($root)
    if {$driver eq ""} {
        fail "net $root of added buffers has no driver"
    }
    set start [fanin $root]

    # Classify hold endpoints and cells
    set holds 0
    set repairs 0
    set eco_repairs 0
    foreach name $tree_buffers {
        switch $role_of($name) {
            hold - {eco hold} { incr holds }
            repair { incr repairs }
            {eco repair} { incr eco_repairs }
        }
    }
    if {$holds} {
        foreach item $tree_sinks {
            lassign $item sink path
            set end [fanout_pin $sink]
            set sink_class($sink) [hold_class $start $end]
        }
        foreach name $tree_buffers {
            if {$role_of($name) ni {hold {eco hold}}} {
                continue
            }
            set class 3
            set sides {}
            foreach sink $buffer_sinks($name) {
                set class [higher $class [lindex $sink_class($sink) 0]]
            }
            foreach sink $buffer_sinks($name) {
                lassign $sink_class($sink) sink_class_number side
                if {$sink_class_number eq $class && $side ni $sides} {
                    lappend sides $side
                }
            }
            set buffer_class($name) [list $class [join [lsort $sides] +]]
        }
        foreach item $tree_sinks {
            lassign $item sink path
            set on_path [lmap name $path {expr {$role_of($name) in {hold {eco hold}} ? $name : [continue]}}]
            if {![llength $on_path]} {
                continue
            }
            set eco_only [expr {[llength [lmap name $on_path {expr {$role_of($name) eq "hold" ? $name : [continue]}}]] == 0}]
            lassign $sink_class($sink) class side
            lappend endpoint_rows [list [expr {$eco_only ? 9 : $class}] $class $side [pin_name $driver] [pin_kind $driver] \
                [pin_name $sink] [pin_kind $sink] [llength $on_path] [expr {[llength $path] - [llength $on_path]}]]

            # Mark the hold cells with the pin groups of the endpoint's paths
            set groups [expr {[group_fanin $root] | [group_fanout_pin $sink]}]
            if {$groups} {
                foreach name $on_path {
                    set cell_groups($name) [expr {([info exists cell_groups($name)] ? $cell_groups($name) : 0) | $groups}]
                }
            }
        }
    }

    # Classify the repaired net
    set sink_units {}
    set crossing [expr {[pin_kind $driver] in {port boundary}}]
    foreach item $tree_sinks {
        set sink [lindex $item 0]
        dict incr sink_units [pin_unit $sink]
        if {[pin_kind $sink] in {port boundary}} {
            set crossing 1
        }
    }
    set driver_unit [pin_unit $driver]
    if {$crossing} {
        set net_class "port or boundary net"
    } else {
        set net_class "$driver_unit -> [join [lsort [dict keys $sink_units]] +]"
    }
    if {$repairs || $eco_repairs} {
        set units_text [join [lmap unit [lsort [dict keys $sink_units]] {format "%s:%d" $unit [dict get $sink_units $unit]}] " "]
        lappend tree_rows [list [pin_name $driver] $driver_unit $net_class $repairs $eco_repairs $holds \
            [expr {[llength $tree_buffers] - $repairs - $eco_repairs - $holds}] [llength $tree_nets] \
            [llength $tree_sinks] $units_text]
        foreach net $tree_nets {
            lappend tree_net_rows [list [pin_name $driver] $net]
        }
    }

    # Add a row per buffer
    foreach name $tree_buffers {
        set own_units {}
        foreach sink $buffer_sinks($name) {
            dict incr own_units [pin_unit $sink]
        }
        set own_units [lsort [dict keys $own_units]]
        set sink_unit [expr {[llength $own_units] == 1 ? [lindex $own_units 0] : "several"}]
        switch $role_of($name) {
            hold {
                lassign $buffer_class($name) class subclass
            }
            repair {
                set class 5
                set subclass $net_class
            }
            ports {
                set class 6
                set subclass [expr {[string match *output* $name] ? "output" : "input"}]
                if {[string match HB* $master_of($name)]} {
                    append subclass ", delay cell"
                }
            }
            {eco hold} {
                set class 9
                set subclass "hold, path class [lindex $buffer_class($name) 0]"
            }
            {eco repair} {
                set class 9
                set subclass repair
            }
        }
        lappend cell_rows [list [plain $name] $master_of($name) $class $subclass [unit_of $name] \
            [pin_name $driver] $driver_unit $sink_unit [llength $buffer_sinks($name)]]
    }
}
if {$placed_buffers != [llength $buffers]} {
    fail "the trees hold $placed_buffers buffers, not [llength $buffers]"
}

# List the hold cells of each pin group
set group_rows {}
set copies [expr {$level eq "gcu_chan" ? {{}} : {u_chan0 u_chan1 u_chan2 u_chan3}}]
foreach name [array names cell_groups] {
    set class [expr {$role_of($name) eq "hold" ? [lindex $buffer_class($name) 0] : 9}]
    set bit 0
    foreach copy $copies {
        foreach group $pin_groups {
            if {$cell_groups($name) & (1 << $bit)} {
                lappend group_rows [list [plain $name] $class $copy $group]
            }
            incr bit
        }
    }
}
puts "added: $level: [array size cell_groups] hold cells on paths through the partition's boundary pins"

# Classify cells outside the trees. An added cell of another kind that is
# not a single buffer has no class.
foreach name [lsort [array names role_of]] {
    set role $role_of($name)
    if {$role eq "synthesized" || [is_buffer $name]} {
        continue
    }
    switch $role {
        clock {
            regexp {^(clkbuf_|clkload|clock_|macro_clock_buffer_)} [lindex [split $name /] end] -> prefix
            set row [list 7 "$prefix cells"]
        }
        ties {
            regexp {^TIE(HI|LO)} $master_of($name) kind
            set row [list 8 $kind]
        }
        {eco logic} {
            set row [list 9 logic]
        }
        repair {
            set row [list 5 "logic remapped by repair"]
        }
        {eco repair} {
            set row [list 9 "repair, remapped logic"]
        }
        default {
            fail "added cell $name ($master_of($name), $role) is not a single buffer, so it has no tree and no class"
        }
    }
    set output [expr {[info exists outputs($name)] ? [lindex $outputs($name) 0] : ""}]
    set sink_units {}
    if {$output ne ""} {
        foreach sink $sinks_of($output) {
            dict incr sink_units [pin_unit $sink]
        }
    }
    set sink_units [lsort [dict keys $sink_units]]
    lappend cell_rows [list [plain $name] $master_of($name) {*}$row [unit_of $name] "" "" \
        [expr {[llength $sink_units] == 1 ? [lindex $sink_units 0] : [llength $sink_units] ? "several" : ""}] \
        [expr {$output eq "" ? 0 : [llength $sinks_of($output)]}]]
}

# Check one class a cell
set added [expr {[dict get $counts placed] - $synthesized_placed}]
if {[llength $cell_rows] != $added} {
    fail "[llength $cell_rows] cells in classes, but $added added"
}
set class_counts [dict create]
foreach row $cell_rows {
    dict incr class_counts [lindex $row 2]
}

# Write sorted tables
source [file join [file dirname [info script]] added_cells_csv.tcl]
set prefix [file join $env(OUT) $level]
write_csv $prefix.cells.csv {cell master class subclass unit root root_unit sink_unit sinks} [lsort -index 0 $cell_rows]
write_csv $prefix.endpoints.csv {class path_class subclass root root_kind endpoint endpoint_kind hold_cells other_buffers} \
    [lsort -index 5 [lsort -index 3 $endpoint_rows]]
write_csv $prefix.trees.csv {root root_unit net_class repair_buffers eco_repair_buffers hold_cells other_buffers nets sinks sink_units} \
    [lsort -index 0 $tree_rows]
write_csv $prefix.tree_nets.csv {root net} [lsort -index 0 [lsort -index 1 $tree_net_rows]]
write_csv $prefix.pin_groups.csv {cell class copy group} [lsort -index 0 [lsort -index 3 [lsort -index 2 $group_rows]]]

set channel [open $prefix.counts w]
puts $channel "level $level"
foreach key {placed taps fill kept} {
    puts $channel "$key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]"
}
puts $channel "synthesized_placed $synthesized_placed"
puts $channel "synthesized_names [array size synthesized]"
puts $channel "added $added"
foreach class [lsort [dict keys $class_counts]] {
    puts $channel "class_$class [dict get $class_counts $class]"
}
close $channel

puts "added: $level: $added added cells: [join [lmap class [lsort [dict keys $class_counts]] {format "class %s %d" $class [dict get $class_counts $class]}] {, }]"
puts "added: $level: [llength $endpoint_rows] endpoints behind hold cells, [llength $tree_rows] trees with repair buffers"
puts "added: $level: classes written to $prefix.cells.csv"
exit 0
