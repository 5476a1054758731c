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

# Hardened blocks of the level, by their timing views
if {[info exists env(SYNTH_EXTRA_LIBERTY)]} {
    foreach file $env(SYNTH_EXTRA_LIBERTY) {
        read_liberty $file
    }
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

# Count cells per unit, variants of one module together
set channel [open $out/cells.txt]
set usage [read $channel]
close $channel
set units {}
set areas {}
set module ""
foreach line [split $usage \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        set module [regsub {(__[0-9a-f]+|\$\d+)$} $module ""]
    } elseif {$module ni {"" "design hierarchy"} && [regexp {^\s*(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
        dict incr units $module $count
        dict set areas $module [expr {[dict exists $areas $module] ? [dict get $areas $module] + $area : $area}]
        set module ""
    }
}
set channel [open $out/units.txt w]
puts $channel [format "%-16s %8s %10s" unit cells area_um2]
dict for {module count} $units {
    puts $channel [format "%-16s %8d %10.1f" $module $count [dict get $areas $module]]
    puts [format "synth: %-16s %8d cells %10.1f um2" $module $count [dict get $areas $module]]
}
close $channel
