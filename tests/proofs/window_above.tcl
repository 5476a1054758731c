# Window mutant: above[BIT] held at 1

source [file join [file dirname [info script]] miter.tcl]

set rtl $::env(RTL)
set work $::env(WORK)
set bit $::env(BIT)
set limit $::env(LIMIT)

# Take the window depth that the partition gives
set depth [parameter_of [file join $rtl gcu_chan.v] WINDOW_DEPTH]
if {$bit < 0 || $bit > $depth - 2} {
    error "proof: line 128 drives above\[0\] to above\[[expr {$depth - 2}]\], not above\[$bit\]"
}
puts "proof: chan_window with DEPTH $depth, above\[$bit\] held at 1"

# Hold one bit of the free-entry scan at 1 in a copy of the window
set mutant [mutate [file join $rtl chan_window.v] 128 \
    {assign above[DEPTH-1-i] = above[DEPTH-i] | free[DEPTH-i];} \
    "assign above\[DEPTH-1-i\] = (DEPTH-1-i == $bit) ? 1'b1 : (above\[DEPTH-i\] | free\[DEPTH-i\]);" \
    [file join $work chan_window.v]]

# Prove that no output of the window changes
prove_unchanged chan_window [list -G DEPTH=$depth] [file join $rtl gcu_icg.v] \
    [list [file join $rtl chan_window.v]] [list $mutant] $work $limit
