# Scan shift bench

foreach name {TOP NETLISTS CHAIN_CLOCKS OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "scan: set TOP, NETLISTS, CHAIN_CLOCKS and OUT"
        exit 2
    }
}
set top $env(TOP)
set clock_of_chain $env(CHAIN_CLOCKS)
set out $env(OUT)
set pattern_length 64
foreach netlist $env(NETLISTS) {
    if {![file exists $netlist]} {
        puts stderr "scan: $netlist does not exist"
        exit 2
    }
}

# Link the levels flat, each partition copy from its own netlist
source flow/common/library.tcl
read_kit_lef
foreach netlist $env(NETLISTS) {
    puts "scan: reading $netlist"
    read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
puts "scan: $top has [llength [$block getInsts]] cells, [dict size $scan_flops] scan flops, [llength $plain_flops] other flops and latches"

# Walk back from a net through buffers and inverters to a scan flop or an
# input port, and count the inverters on the way
proc scan_source {net} {
    set inverters 0
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverters]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list undriven [$net getName] $inverters]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop $inst $inverters]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list logic "[$inst getName] ($master)" $inverters]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list undriven "[$inst getName]/A" $inverters]
        }
    }
    return [list deep [$net getName] $inverters]
}

# Trace every chain from its scan output back to its scan input
set chains [llength $clock_of_chain]
set lengths {}
set inverts {}
set problems {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan_out\[$chain\]"
        lappend lengths 0
        lappend inverts 0
        continue
    }
    set net [$out_term getNet]
    set length 0
    set inversions 0
    while 1 {
        lassign [scan_source $net] kind what inverters
        incr inversions $inverters
        if {$kind ne "flop"} {
            break
        }
        if {[dict get $scan_flops $what]} {
            lappend problems "chain $chain meets [$what getName] twice"
            set kind loop
            break
        }
        dict set scan_flops $what 1
        incr length
        incr inversions
        set net [[$what findITerm SI] getNet]
        if {$net eq "NULL"} {
            set kind undriven
            set what "[$what getName]/SI"
            break
        }
    }
    if {$kind ne "port" || $what ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain stops at $kind $what after $length flops from scan_out\[$chain\]"
    }
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
    puts [format "scan: chain %2d on %-8s %5d flops, %s" $chain [lindex $clock_of_chain $chain] $length \
        [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}
set outside 0
dict for {inst seen} $scan_flops {
    if {!$seen} {
        incr outside
    }
}
if {$outside} {
    set names {}
    dict for {inst seen} $scan_flops {
        if {!$seen && [llength $names] < 5} {
            lappend names [$inst getName]
        }
    }
    lappend problems "$outside scan flops lie on no chain, such as [join $names {, }]"
}

# A flop without a scan input can lie on no chain
if {[llength $plain_flops]} {
    lappend problems "[llength $plain_flops] flops or latches have no scan input and lie on no chain, such as [join [lrange $plain_flops 0 4] {, }]"
}

# Ports of the bench: every clock its own, scan_en high, resets released,
# other inputs low
set clocks [lsort -unique $clock_of_chain]
set widths {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
        dict set widths $name [expr {$bit + 1}]
    }
    dict set directions $name [$bterm getIoType]
}
set connections {}
dict for {name width} $widths {
    if {[dict get $directions $name] ne "INPUT"} {
        set value ""
        if {$name eq "scan_out"} {
            set value scan_out
        }
    } elseif {$name in $clocks} {
        set value "clock\[[lsearch $clocks $name]\]"
    } elseif {$name eq "scan_in"} {
        set value scan_in
    } elseif {$name eq "scan_en" || [string match *rst_n $name]} {
        set value "1'b1"
    } else {
        set value "'0"
    }
    lappend connections "        .$name ($value)"
}

# Write the bench
set clock_index [lmap clock $clock_of_chain {lsearch $clocks $clock}]
set invert_bits [lmap bit $inverts {expr {$bit ? "1'b1" : "1'b0"}}]
set clock_names [lmap clock $clocks {format {"%s"} $clock}]
set bench [string map [list \
    @TOP@ $top \
    @CHAINS@ $chains \
    @CLOCKS@ [llength $clocks] \
    @PATTERN@ $pattern_length \
    @LENGTHS@ [join $lengths ", "] \
    @INVERTS@ [join $invert_bits ", "] \
    @CLOCK_OF_CHAIN@ [join $clock_index ", "] \
    @CLOCK_NAMES@ [join $clock_names ", "] \
    @CONNECTIONS@ [join $connections ",\n"]] {// Scan shift bench of @TOP@

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = @CHAINS@;
    localparam int CLOCKS = @CLOCKS@;
    localparam int PATTERN = @PATTERN@;
    localparam int LENGTH [CHAINS] = '{@LENGTHS@};
    localparam bit INVERT [CHAINS] = '{@INVERTS@};
    localparam int CLOCK_OF_CHAIN [CHAINS] = '{@CLOCK_OF_CHAIN@};
    localparam string CLOCK_NAME [CLOCKS] = '{@CLOCK_NAMES@};

    reg  [CLOCKS-1:0] clock;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    @TOP@ dut (
@CONNECTIONS@
    );

    // Pseudo-random bit of a chain's pattern, for shift cycle 1 onwards
    function automatic bit pattern_bit(int chain, int cycle);
        bit [31:0] mix;
        mix = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2c1b3c6d;
        mix = mix ^ (mix >> 12);
        return mix[7];
    endfunction

    int errors [CHAINS];
    int unknown [CHAINS];
    int failed = 0;

    initial begin
        clock = '0;
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            unknown[chain] = 0;
        end

        // Shift each clock's chains alone, with the other clocks stopped, so
        // that a flop on the wrong clock breaks its chain
        for (int domain = 0; domain < CLOCKS; domain++) begin
            int cycles;
            cycles = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (CLOCK_OF_CHAIN[chain] == domain && LENGTH[chain] + PATTERN - 1 > cycles) begin
                    cycles = LENGTH[chain] + PATTERN - 1;
                end
            end
            $display("scan: shifting %0d cycles on %s", cycles, CLOCK_NAME[domain]);
            for (int cycle = 1; cycle <= cycles; cycle++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (CLOCK_OF_CHAIN[chain] == domain) begin
                        scan_in[chain] = pattern_bit(chain, cycle);
                    end
                end
                #5 clock[domain] = 1'b1;
                #5 clock[domain] = 1'b0;

                // After cycle c the output shows the bit shifted in at c - LENGTH + 1
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (CLOCK_OF_CHAIN[chain] == domain && cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
                        if (scan_out[chain] !== (pattern_bit(chain, cycle - LENGTH[chain] + 1) ^ INVERT[chain])) begin
                            if (errors[chain] == 0) begin
                                $display("scan: chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                                         scan_out[chain], pattern_bit(chain, cycle - LENGTH[chain] + 1) ^ INVERT[chain]);
                            end
                            errors[chain]++;
                            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
                                unknown[chain]++;
                            end
                        end
                    end
                end
            end
        end

        // Verdict for each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                $display("scan: chain %0d passed, %0d flops on %s, %0d bits out after exactly %0d cycles",
                         chain, LENGTH[chain], CLOCK_NAME[CLOCK_OF_CHAIN[chain]], PATTERN, LENGTH[chain]);
            end else begin
                $display("scan: chain %0d FAILED, %0d of %0d bits wrong (%0d unknown) after %0d cycles on %s",
                         chain, errors[chain], PATTERN, unknown[chain], LENGTH[chain], CLOCK_NAME[CLOCK_OF_CHAIN[chain]]);
                failed++;
            end
        end
        if (failed) begin
            $error("scan: %0d of %0d chains failed", failed, CHAINS);
        end else begin
            $display("scan: all %0d chains shift", CHAINS);
        end
        $finish;
    end

endmodule
}]
file mkdir $out
set channel [open [file join $out scan_shift_tb.sv] w]
puts -nonewline $channel $bench
close $channel
puts "scan: wrote [file join $out scan_shift_tb.sv]"

# A broken chain is still simulated, so that the bench shows what it does
if {[llength $problems]} {
    foreach problem $problems {
        puts "scan: FAILED: $problem"
    }
    set channel [open [file join $out structure.failed] w]
    puts $channel [join $problems \n]
    close $channel
    exit 1
}
file delete [file join $out structure.failed]
puts "scan: every scan flop lies on one of $chains chains"
exit 0
