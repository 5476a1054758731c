#!/usr/bin/env tclsh
# Equivalence of a netlist with the RTL

if {[llength $argv] != 9} {
    puts stderr "usage: equiv.tcl TOP FILE_LIST NETLIST STAGES FOLDER THREADS CLOCKS HELD_INPUTS SCAN_OUTPUTS"
    exit 2
}
lassign $argv top file_list netlist stages folder threads clocks held scan_outputs
source build/lib/kit.tcl
set tools [file dirname [file normalize [info script]]]
foreach input [list $file_list $netlist $stages] {
    if {![file exists $input]} {
        puts stderr "equiv: $input does not exist"
        exit 2
    }
}

# The checker refuses links and inputs beside its job, so work in the real
# folder with the inputs one level down
file delete -force $folder
file mkdir [file join $folder in]
set folder [file normalize $folder]
set liberty [lmap file [concat $kit_liberty(SS) $kit_macro_liberty] {file normalize $file}]

# Write the reference without the scan outputs, which the RTL ties low
set channel [open $file_list]
set files [lsearch -all -inline -not [split [string trim [read $channel]] \n] rtl/macro/*]
close $channel
set command [list gatesyn ref --top $top -o [file join $folder in ref.v] --findings [file join $folder in ref.found]]
foreach file $liberty {
    lappend command --lib $file
}
foreach port $scan_outputs {
    lappend command --remove-port $port
}
puts "equiv: writing the reference of $top"
exec {*}$command {*}$files >@ stdout 2>@ stderr

# Copy the netlist without the scan outputs
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $scan_outputs {
    regsub -line "^(\\s*)output\\s+(\\\[\[0-9\]+:\[0-9\]+\\\]\\s*)?$port\\s*;" $text "\\1wire \\2$port;" text
    regsub "(module\\s+$top\\s*\\(\[^;\]*?),\\s*$port\\s*\\)" $text {\1)} text
    regsub "(module\\s+$top\\s*\\(\[^;\]*?)\\m$port\\s*,\\s*" $text {\1} text
}
set channel [open [file join $folder in net.v] w]
puts -nonewline $channel $text
close $channel
file copy $stages [file join $folder in stages]

# Fill in the job
set channel [open [file join $tools equiv_job.yaml]]
set job [read $channel]
close $channel
set job [string map [list \
    @TOP@ $top \
    @LIBERTY@ [join [lmap file $liberty {format '%s' $file}] ", "] \
    @CLOCKS@ [join [lmap clock $clocks {format '%s' $clock}] ", "] \
    @CONSTANTS@ [join [lmap input $held {format "%s: 0" $input}] ", "] \
    @THREADS@ $threads] $job]
set channel [open [file join $folder job.yaml] w]
puts -nonewline $channel $job
close $channel

# Run the check where the job lies
puts "equiv: checking $netlist against the RTL"
cd $folder
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} result options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set channel [open run.log]
set verdict [lsearch -all -inline [split [read $channel] \n] *Verdict:*]
close $channel
puts "equiv: [lindex $verdict end]"
exit [expr {[string is integer -strict $code] ? $code : 5}]
