# Response stage mutant: bit BIT of ~lower_timely_ahead held at 1 in lane 0

source [file join [file dirname [info script]] miter.tcl]

set rtl $::env(RTL)
set work $::env(WORK)
set bit $::env(BIT)
set limit $::env(LIMIT)

# Take the response buffer depth that the partition gives
set depth [parameter_of [file join $rtl gcu_chan.v] RSP_DEPTH]
if {$bit < 0 || $bit > 7} {
    error "proof: lower_timely_ahead has bits 0 to 7, not $bit"
}
puts "proof: chan_rsp with DEPTH $depth and both return lanes, bit $bit of ~lower_timely_ahead held at 1 in lane 0"

# Hold one output bit of the inverter at 1 in lane 0 of a copy of the stage
set mask [format "8'h%02x" [expr {1 << $bit}]]
set mutant [mutate [file join $rtl chan_rsp.v] 336 \
    {assign first_ahead = timely_ahead & ~lower_timely_ahead;} \
    "assign first_ahead = timely_ahead & (~lower_timely_ahead | ((lane == 0) ? $mask : 8'h00));" \
    [file join $work chan_rsp.v]]

# Prove that no output of the stage and its lanes changes
prove_unchanged chan_rsp [list -G DEPTH=$depth] [file join $rtl gcu_icg.v] \
    [list [file join $rtl chan_rsp.v] [file join $rtl chan_ret.v]] \
    [list $mutant [file join $rtl chan_ret.v]] $work $limit
