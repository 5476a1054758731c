# Netlist with a control output that never leaves X

# Feed the flop behind req_valid from its own output, as if it had lost its
# reset and its next state, so that it keeps its unknown start value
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

# Find the flop through the buffers and inverters in front of the port
set net [[$block findBTerm req_valid] getNet]
set flop ""
for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
    set net [[$inst findITerm A] getNet]
}
if {$flop eq ""} {
    puts stderr "fault: no flop drives req_valid"
    exit 1
}
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "fault: [$flop getName] now takes its own output, so req_valid stays unknown"
write_verilog $env(FAULT_NETLIST)
