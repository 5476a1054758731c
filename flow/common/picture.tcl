# Layout picture from a DEF

source build/lib/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lef $kit_macro_lef] {
    read_lef $lef
}
read_def $::env(DEF)

# Leave the power grid and its pins out of the picture, so that cells and
# macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# Draw at 0.1 um a pixel unless RESOLUTION asks for another
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
