# Hold repair of release 1.2

# Every hold repair of release 1.2 takes the options that the layout tool's
# hook gives, in the stages that release 1.0's scripts run as well. Without
# a hook the repair is OpenROAD's own.
set hold_repair_options {}
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
    source $::env(REPAIR_HOOK)
}
if {[info commands repair_timing_plain] eq ""} {
    rename repair_timing repair_timing_plain
    proc repair_timing {args} {
        if {"-hold" in $args} {
            lappend args {*}$::hold_repair_options
        }
        uplevel 1 [list repair_timing_plain {*}$args]
    }
}
