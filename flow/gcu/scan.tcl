# Scan chains by clock domain

# The scan flops that a clock port reaches, through clock gates, buffers
# and inverters
proc domain_flops {clock_port} {
    set block [ord::get_db_block]
    set flops {}
    set seen {}
    set nets [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set flops [$inst getName] $inst
            } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [dict values $flops]
}

# Stitch the top's own chains, core_clk and ring_clk apart, each domain in
# slabs from west to east
proc stitch_top_chains {} {
    set core [domain_flops core_clk]
    set ring [domain_flops ring_clk]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr total
        }
    }
    puts "scan: $total scan flops, [llength $core] on core_clk, [llength $ring] on ring_clk"
    if {[llength $core] + [llength $ring] != $total} {
        error "stitch_top_chains: [expr {$total - [llength $core] - [llength $ring]}] scan flops on neither clock, or on both"
    }
    foreach flops [list $core $ring] chains [list $::core_chains $::ring_chains] {
        scan_stitch $::scan_in $::scan_out [llength $chains] $::scan_band $::sync_first_stage $::sync_second_stage \
            $flops [lindex $chains 0] west
    }
}
