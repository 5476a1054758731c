# Hold repair options of laypnr for release 1.2
#
# laypnr's repair_timing -hold also pads ends that already meet the margin,
# for coupling and variation that sign-off does not count (RSZ-9495, printed
# only when no end misses). On release 1.0's layouts this took 732 hold
# buffers on the partition's routed database for one end that missed, 843 at
# its global route for 271, and 1,919 at the top's global route for 96.
# -hold_missed_only keeps the repair to the ends that miss the margin.
set hold_repair_options {-hold_missed_only}
