# Slack of one mode at one corner

source flow/gcu_chan/setup.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set corner $::env(CORNER)
read_kit_liberty [list $corner]
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Read the mode's constraints as sign-off does, scan_en held
read_sdc constraints/gcu_chan_$mode.sdc
check_constraints

# Add one line to the table
set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set channel [open $::env(OUT) a]
puts $channel [format "%-6s %-6s %-6s %12.1f %12.1f %12.1f %12.1f" $::env(STAGE) $mode $corner {*}$figures]
close $channel
puts [format "flow: %s %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::env(STAGE) $mode $corner {*}$figures]
