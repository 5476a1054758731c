# Cell names of a synthesized netlist

foreach name {NETLIST TOP OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "added: set NETLIST, TOP and OUT, and BLOCK_LIB for a netlist with partitions"
        exit 2
    }
}
set inputs [list $env(NETLIST)]
if {[info exists env(BLOCK_LIB)] && $env(BLOCK_LIB) ne ""} {
    lappend inputs $env(BLOCK_LIB)
}
foreach file $inputs {
    if {![file exists $file]} {
        puts stderr "added: $file does not exist"
        exit 2
    }
}

# Link the netlist flat, partitions as their timing view
source flow/common/library.tcl
read_kit_liberty {FF}
if {[info exists env(BLOCK_LIB)] && $env(BLOCK_LIB) ne ""} {
    read_liberty $env(BLOCK_LIB)
}
read_verilog $env(NETLIST)
link_design $env(TOP)

# Write one name a line, sorted, in the database's own spelling
set names [lsort [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]]
if {![llength $names]} {
    puts stderr "added: $env(NETLIST) holds no cell"
    exit 1
}
set channel [open $env(OUT) w]
puts $channel [join $names \n]
close $channel
puts "added: [llength $names] synthesized cells of $env(TOP) in $env(NETLIST) written to $env(OUT)"
exit 0
