# Synthesis of one level

if {[llength $argv] < 5} {
    puts stderr "usage: synth.tcl TOP FILE_LIST SDC OUTPUT_FOLDER THREADS \[KEPT_MODULE_PATTERNS\]"
    exit 2
}
lassign $argv top file_list sdc out threads kept
source build/lib/kit.tcl
set_thread_count $threads
file mkdir $out

# Read the slow corner first, so that it sets the units, and the macros last
puts "synth: reading the slow corner and the macros"
foreach file $kit_liberty(SS) {
    read_liberty $file
}
foreach file $kit_macro_liberty {
    read_liberty $file
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lef {*}$kit_macro_lef
set_dont_use $kit_dont_use_synth

# Keep every register under its RTL name and polarity for the equivalence checker
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units, so that cells are counted per unit
if {$kept ne ""} {
    set_keep_hierarchy -in_place {*}$kept
}

set channel [open $file_list]
set files [split [string trim [read $channel]] \n]
close $channel
puts "synth: [llength $files] source files, top $top"
read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
