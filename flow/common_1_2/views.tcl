# Hand-off views of release 1.2

# Write each mode's constraints from the files of release 1.2, which add the
# boundary minimums to release 1.0's. Release 1.0's procedure, which also
# writes the netlists, names its own file, so its read_sdc is pointed at the
# mode's file of release 1.2 while it runs.
rename write_mode_views write_mode_views_1_0
proc write_mode_views {design result_dir handoff mode} {
    set sdc [dict get $::mode_sdc_files $mode]
    rename read_sdc read_sdc_1_0
    proc read_sdc {args} [list read_sdc_1_0 $sdc]
    try {
        write_mode_views_1_0 $design $result_dir $handoff $mode
    } finally {
        rename read_sdc {}
        rename read_sdc_1_0 read_sdc
    }
    puts "views: the constraints of $mode come from $sdc"
}
