# Layout picture from a DEF

source build/lib/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lef $kit_macro_lef] {
    read_lef $lef
}
read_def $::env(DEF)

# Leave the power grid out of the picture, so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.1 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
