# Top-level layout picture

source build/lib/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lef $kit_macro_lef [list $::env(CHAN_LEF)]] {
    read_lef $lef
}
read_def $::env(DEF)

# Leave out the power grid and the fill, which would hide the cells and
# the signal routes
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}

# Draw at 0.1 um a pixel unless told otherwise
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
