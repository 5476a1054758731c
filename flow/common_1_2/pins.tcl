# Floorplan of release 1.0

# Take the pins and the rest of the floorplan that a DEF of release 1.0
# gives, and lock the pins so that the placement keeps them there. Returns
# the number of pins.
proc take_floorplan {def} {
    read_def -floorplan_initialize $def
    set unplaced 0
    set bterms [[ord::get_db_block] getBTerms]
    foreach bterm $bterms {
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} {
                incr unplaced
            }
            $bpin setPlacementStatus LOCKED
        }
    }
    if {$unplaced} {
        error "floorplan: $unplaced pins have no place in $def"
    }
    return [llength $bterms]
}
