# Mutant equivalence with every register a free input

# Group the digits of a count by thousands
proc grouped {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# Copy a source file with one line replaced, after checking that line
proc mutate {source line expected replacement target} {
    set handle [open $source]
    set lines [split [read $handle] "\n"]
    close $handle

    set index [expr {$line - 1}]
    set text [lindex $lines $index]
    if {[string trim $text] ne $expected} {
        error "proof: line $line of $source is not '$expected'"
    }
    regexp {^\s*} $text indent
    set lines [lreplace $lines $index $index "$indent$replacement"]

    set handle [open $target w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts "proof: mutant line $line: $replacement"
    return $target
}

# Read a parameter's default value from a module's source
proc parameter_of {source name} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    if {![regexp "parameter\\s+$name\\s*=\\s*(\\d+)" $text -> value]} {
        error "proof: no parameter $name in $source"
    }
    return $value
}

# Count the objects of a selection
proc count_of {work args} {
    set file [file join $work count.txt]
    yosys tee -q -o $file select -count {*}$args
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {(\d+) objects} $text -> count]} {
        error "proof: no count in $file"
    }
    return $count
}

# Prove that the mutant changes no output of the module. Every register
# becomes a free input for its output and an output for its next state, and
# every clock gate's pins become ports too, so that its enable is compared.
# A counterexample or no answer within the limit ends in an error.
proc prove_unchanged {top parameters icg gold_files mutant_files work limit} {
    set started [clock milliseconds]

    # Read both sides, clock gates as black boxes, assertions left out
    yosys read_verilog -lib $icg
    yosys read_slang --threads 1 --top $top {*}$parameters --ignore-assertions {*}$gold_files
    yosys rename $top gold
    yosys read_slang --threads 1 --top $top {*}$parameters --ignore-assertions {*}$mutant_files
    yosys rename $top mutant
    yosys memory

    # Cut every register and every clock gate
    yosys expose -evert-dff {t:$*ff*}
    yosys opt_clean
    yosys expose -dff -evert gold mutant
    yosys select -assert-none {t:$*ff*} {t:$*latch*} {t:$sr} {t:$mem*}
    yosys select -assert-none c:* {t:$*} %d
    set gold_cells [count_of $work gold/c:*]
    set mutant_cells [count_of $work mutant/c:*]
    set ports [count_of $work gold/x:*]
    puts "proof: $top [grouped $gold_cells] cells, mutant [grouped $mutant_cells], [grouped $ports] ports with the registers and clock gates cut"

    # Build the miter and merge the logic that both sides share
    yosys miter -equiv -flatten -make_outputs gold mutant miter
    yosys hierarchy -top miter
    set miter_cells [count_of $work miter/c:*]
    yosys techmap
    yosys opt -fast
    set gate_cells [count_of $work miter/c:*]
    puts "proof: miter [grouped $miter_cells] cells, [grouped $gate_cells] after mapping to gates and merging"

    # Prove that no input sets the trigger
    set solving [clock milliseconds]
    set result [file join $work sat.txt]
    yosys tee -o $result sat -prove trigger 0 -timeout $limit -show-ports miter
    set solved [clock milliseconds]
    set handle [open $result]
    set text [read $handle]
    close $handle
    set times [format "%.1f s, %.1f s in the solver" \
        [expr {($solved - $started) / 1000.0}] [expr {($solved - $solving) / 1000.0}]]

    if {[string match "*no model found: SUCCESS!*" $text]} {
        puts "proof: no counterexample, the mutant changes no output ($times)"
        return
    }
    if {![string match "*model found: FAIL!*" $text]} {
        error "proof: no answer from the solver ($times)"
    }

    # Name the outputs that differ in the counterexample
    foreach row [split $text "\n"] {
        if {[regexp {^\s*\\(gold|gate)_(\S+)\s.*\s([01xz]+)\s*$} $row -> side name bits]} {
            set value($side,$name) $bits
        }
    }
    set differ {}
    foreach key [lsort [array names value gold,*]] {
        set name [string range $key 5 end]
        if {[info exists value(gate,$name)] && $value(gate,$name) ne $value($key)} {
            lappend differ $name
        }
    }
    puts "proof: counterexample in $result, outputs that differ ([llength $differ]): [join [lrange $differ 0 5] {, }]"
    error "proof: the mutant changes an output ($times)"
}
