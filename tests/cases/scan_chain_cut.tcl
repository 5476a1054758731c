# Netlist with one scan chain cut

# Leave the scan input of one flop open in the middle of a chain, so that the
# scan shift check must see the chain break
foreach name {TOP NETLIST FAULT_NETLIST} {
    if {![info exists env($name)]} {
        puts stderr "fault: set TOP, NETLIST and FAULT_NETLIST"
        exit 2
    }
}
source flow/common/library.tcl
read_kit_lef
read_verilog $env(NETLIST)
link_design $env(TOP)
set block [ord::get_db_block]

# Take the flop that lies halfway along chain 1, walking back from its scan output
set net [[$block findBTerm {scan_out[1]}] getNet]
set flops {}
for {set depth 0} {$depth < 100000} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set net [[$inst findITerm SI] getNet]
    } else {
        set net [[$inst findITerm A] getNet]
    }
}
if {[llength $flops] < 3} {
    puts stderr "fault: chain 1 has [llength $flops] flops"
    exit 1
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SI] disconnect
puts "fault: cut the scan input of [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] from scan_out\[1\]"
write_verilog $env(FAULT_NETLIST)
