# Netlist with one flop left off its scan chain

# Stitch the chain past one flop, so that the flop keeps its scan input but
# feeds no other flop's, and the scan shift check must find a flop on no chain
foreach name {TOP NETLIST FAULT_NETLIST FLOP} {
    if {![info exists env($name)]} {
        puts stderr "fault: set TOP, NETLIST, FAULT_NETLIST and FLOP"
        exit 2
    }
}
source flow/common/library.tcl
read_kit_lef
read_verilog $env(NETLIST)
link_design $env(TOP)
set block [ord::get_db_block]

# Find the first scan flop whose name matches
set victim NULL
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $env(FLOP) [$inst getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq "NULL"} {
    puts stderr "fault: no scan flop matches $env(FLOP)"
    exit 1
}

# Walk forward from its output through buffers and inverters to the next
# scan input or scan output port
set next NULL
set nets [list [[$victim findITerm QN] getNet]]
for {set step 0} {$step < 50 && $next eq "NULL" && [llength $nets]} {incr step} {
    set following {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
                break
            }
            if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend following [$output getNet]
                    }
                }
            }
        }
        if {$next ne "NULL"} {
            break
        }
    }
    set nets $following
}
if {$next eq "NULL"} {
    puts stderr "fault: no scan input follows [$victim getName]"
    exit 1
}

# Feed the next flop from the victim's own scan input
set source [[$victim findITerm SI] getNet]
$next disconnect
$next connect $source
puts "fault: [[$next getInst] getName] now takes its scan input past [$victim getName], which lies on no chain"
write_verilog $env(FAULT_NETLIST)
