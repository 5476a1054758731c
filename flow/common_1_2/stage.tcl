# Stage of release 1.0 with the settings of release 1.2

# The stage scripts of release 1.0 stay as released, and each reads its
# settings on one line of its own. The stage runs here with the settings of
# release 1.2 in that line's place, which read those of 1.0 first and then
# change what release 1.2 changes.
set script $::env(STAGE_SCRIPT)
set channel [open $script]
set body [read $channel]
close $channel
set lines [regsub -all -line {^source flow/[a-z_]+/setup\.tcl$} $body "source $::env(SETUP)" body]
if {$lines != 1} {
    error "flow: $script reads its settings on $lines lines, not one"
}
puts "flow: $script with the settings of $::env(SETUP)"
eval $body
