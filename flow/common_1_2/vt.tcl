# Threshold voltage recovery

# Instances of the clock network: buffers, inverters and clock gates from the
# clock ports to the register and macro clock pins
proc clock_network_cells {ports} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets [lmap port $ports {[$block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $cells [$inst getName]]} {
                continue
            }
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                continue
            }
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Worst setup slack of the paths through an instance, in ps
proc cell_setup_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap LVT cells outside the clock network for their RVT twins, the cells
# with the most slack first, and keep a swap only where the worst setup
# slack through the cell stays at the goal or above
proc recover_rvt {clock_ports goal} {
    set db [ord::get_db]
    set clock_cells [clock_network_cells $clock_ports]
    set candidates {}
    set clock_lvt 0
    set untouched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> base]} {
            continue
        }
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        if {[dict exists $clock_cells [$inst getName]]} {
            incr clock_lvt
            continue
        }
        if {[$inst isDoNotTouch]} {
            incr untouched
            continue
        }
        if {[$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
            continue
        }
        lappend candidates [list [cell_setup_slack [$inst getName]] [$inst getName] $base]
    }
    puts "flow: [llength $candidates] LVT cells outside the clock network, $clock_lvt in it, $untouched not to be touched"

    set swapped 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name base
        if {$slack < $goal} {
            incr kept
            continue
        }
        replace_cell [get_cells $name] ${base}_ASAP7_75t_R
        if {[cell_setup_slack $name] < $goal} {
            replace_cell [get_cells $name] ${base}_ASAP7_75t_L
            incr kept
            continue
        }
        incr swapped
    }
    puts [format "flow: swapped %d LVT cells to RVT, kept %d, setup WNS %.1f ps against a goal of %.1f ps" \
        $swapped $kept [worst_slack -max] $goal]
    return $swapped
}
