# Top-level netlist of a stage, release 1.2

source flow/gcu_1_2/setup.tcl
read_db [file join $result_dir $::env(FROM).odb]

# Taps and fillers have no logic and stay out of the netlist
write_verilog -remove_cells [concat $kit_tap_cell $fill_cells] $::env(OUT)
puts "flow: wrote $::env(OUT) from $::env(FROM).odb"
