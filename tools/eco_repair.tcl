# Repair options of laypnr for the ECO stage
#
# -skip_cell_moves keeps every placed cell and the clock tree where they
# stand, because laypnr's repair otherwise moves cells along late paths and
# off sagging rails. -few_cells sizes a few cells at a time, each timed,
# where a whole sizing pass resized some 700 cells for 75 endpoints.
# -hold_missed_only stops the padding of ends that already meet the margin
# (RSZ-9495), which took 740 hold buffers for two ends.
set eco_setup_options {-few_cells -skip_cell_moves}
set eco_hold_options {-skip_cell_moves -hold_missed_only}
