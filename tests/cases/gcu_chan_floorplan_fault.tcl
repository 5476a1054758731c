# Damaged channel partition layout

# Turn the western element-queue macro so that its pins face the edge, move a
# channel pin to the north edge, cut one scan chain and put one flop's scan
# enable behind a single clock inverter. check_floorplan must fail on each.
read_db $env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
        puts "fault: turned [$inst getName] to R0"
        break
    }
}

set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set left [$box xMin]
set width [$box dx]
set height [$box dy]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $height}] [expr {$left + $width}] [$die yMax]
puts "fault: moved req_valid to the north edge"

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "fault: cut the scan input of [$inst getName]"
        break
    }
}

set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        set source [$enable getNet]
        set inverter [odb::dbInst_create $block [$db findMaster CKINVDCx20_ASAP7_75t_R] fault_enable_inverter]
        set inverted [odb::dbNet_create $block fault_enable_inverted]
        $enable disconnect
        [$inverter findITerm A] connect $source
        [$inverter findITerm Y] connect $inverted
        $enable connect $inverted
        puts "fault: inverted the scan enable of [$inst getName]"
        break
    }
}

write_db $env(FAULT_DATABASE)
