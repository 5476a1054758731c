# Floorplan of release 1.0 for release 1.2

# Keep the die, rows, tracks, pins and macros of release 1.0's final
# layout, and drop its cells, wires and nets
source flow/common/library.tcl
read_db $::env(FROM)
set block [ord::get_db_block]
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set temporary $::env(OUT).full
write_def $temporary

# Leave out the nets, which would connect the new netlist as the old one was
set channel [open $temporary]
set text [read $channel]
close $channel
if {![regsub {\nNETS \d+ ;.*?\nEND NETS\n} $text "\n" text]} {
    error "start: no NETS section in $temporary"
}
set channel [open $::env(OUT) w]
puts -nonewline $channel $text
close $channel
file delete $temporary
puts "start: wrote $::env(OUT) from $::env(FROM)"
