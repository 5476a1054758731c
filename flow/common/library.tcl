# Kit library

source build/lib/kit.tcl

# Read the technology, cell and macro LEF
proc read_kit_lef {} {
    global kit_tech_lef kit_cell_lef kit_macro_lef
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lef $kit_macro_lef] {
        read_lef $lef
    }
}

# Read the Liberty of the corners given (SS, TT, FF). The register files have
# only a typical view, which every corner reads.
proc read_kit_liberty {corners} {
    global kit_liberty kit_macro_liberty kit_dont_use
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach file [concat $kit_liberty($corner) $kit_macro_liberty] {
            read_liberty {*}$option $file
        }
    }
    set_dont_use $kit_dont_use
}

# Set the wire parasitics of the kit
proc set_kit_wires {} {
    source [file join $::kit_platform setRC.tcl]
}
