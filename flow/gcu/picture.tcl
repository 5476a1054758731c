# Top-level layout picture

source build/lib/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lef $kit_macro_lef [list $::env(CHAN_LEF)]] {
    read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins, with the M8 and M9 mesh but no routing
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.1 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
