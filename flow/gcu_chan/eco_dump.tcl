# Flat connectivity of a netlist or database

source flow/common/library.tcl
read_kit_lef
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design gcu_chan
    set source $::env(NETLIST)
} else {
    read_db $::env(DATABASE)
    set source $::env(DATABASE)
}
set block [ord::get_db_block]

# Write one line a cell, pin and port: I name master, P pin direction net,
# T port direction net. Supply pins and open pins are left out.
set channel [open $::env(OUT) w]
set cells 0
foreach inst [$block getInsts] {
    puts $channel "I\t[$inst getName]\t[[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        puts $channel "P\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
    }
    incr cells
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    puts $channel "T\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $channel
puts "eco: wrote $cells cells of $source to $::env(OUT)"
