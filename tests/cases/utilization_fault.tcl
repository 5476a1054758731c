# Layouts off their size targets

# A layout with hardened blocks gets its easternmost block moved 4 um east,
# which widens its channel past 12 um. Any other loses every third standard
# cell, which leaves its core far under the utilization target.
foreach name {DEF FAULT_DEF} {
    if {![info exists env($name)]} {
        puts stderr "fault: set DEF and FAULT_DEF"
        exit 2
    }
}
source flow/common/library.tcl
read_kit_lef
if {[info exists env(EXTRA_LEF)]} {
    read_lef $env(EXTRA_LEF)
}
read_def $env(DEF)
set block [ord::get_db_block]

# Find the hardened blocks, the register files aside
set east ""
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![string match fakeregfile_* [$master getName]] && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
            set east $inst
        }
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}

if {$east ne ""} {
    lassign [$east getLocation] x y
    set status [$east getPlacementStatus]
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
    $east setPlacementStatus $status
    puts "fault: moved [$east getName] 4 um east"
} else {
    set removed 0
    for {set index 2} {$index < [llength $cells]} {incr index 3} {
        odb::dbInst_destroy [lindex $cells $index]
        incr removed
    }
    puts "fault: removed $removed of [llength $cells] standard cells"
}
write_def $env(FAULT_DEF)
