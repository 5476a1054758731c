# Soft placement blockages beside the banks' pin edges, release 1.2

# Release 1.0's placement script opens its database and places at once, so
# the blockages are added in front of the first global placement of a
# database that has none: along the pin edge of each bank macro, the west
# edge in R0 and the east edge in MY, $bank_pin_keepout um deep and from
# that far under the macro to that far over it, inside the core. A soft
# blockage keeps the global placer out and leaves the legalizer free.
proc add_bank_pin_keepouts {depth} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            return
        }
    }
    set core [$block getCoreArea]
    set core_bottom [ord::dbu_to_microns [$core yMin]]
    set core_top [ord::dbu_to_microns [$core yMax]]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set west [ord::dbu_to_microns [$box xMin]]
        set east [ord::dbu_to_microns [$box xMax]]
        set bottom [expr {max([ord::dbu_to_microns [$box yMin]] - $depth, $core_bottom)}]
        set top [expr {min([ord::dbu_to_microns [$box yMax]] + $depth, $core_top)}]
        switch [$inst getOrient] {
            R0 { set region [list [expr {$west - $depth}] $bottom $west $top] }
            MY { set region [list $east $bottom [expr {$east + $depth}] $top] }
            default { error "flow: bank [$inst getName] stands in [$inst getOrient], not R0 or MY" }
        }
        create_blockage -region $region -soft
        incr count
    }
    if {$count != 8} {
        error "flow: found $count bank macros for the pin keep-outs, not 8"
    }
    puts "flow: soft blockages $depth um deep beside the pin edges of $count banks"
}

if {[info commands global_placement] ne "" && [info commands global_placement_plain] eq ""} {
    rename global_placement global_placement_plain
    proc global_placement {args} {
        add_bank_pin_keepouts $::bank_pin_keepout
        uplevel 1 [list global_placement_plain {*}$args]
    }
}
