# Top-level settings, release 1.2

source flow/gcu/setup.tcl
source flow/common_1_2/repair.tcl

# Constraints of release 1.2. The top's own ports face the outside and keep
# the budgets of release 1.0.
set sdc_file constraints/release_1_2/gcu_func.sdc
set shift_sdc_file constraints/release_1_2/gcu_shift.sdc
set mode_sdc_files {
    func constraints/release_1_2/gcu_func.sdc
    shift constraints/release_1_2/gcu_shift.sdc
}

# Hold margin after the tree and after the global route. The routed repair
# keeps release 1.0's 5 ps.
set hold_margin 8

# Worst setup slack at SS that the recovery of RVT cells keeps, release
# 1.1's figure with 5 ps for the routed hold repair that follows it
set setup_goal 111.4
set recovery_slack [expr {$setup_goal + 5.0}]

# Placement density. With the partition of the refused-element mark, the
# top's global route at 0.60 overflowed by one track on four gcell edges
# between the reorder buffer and the steering buffer of channel 2.
set place_density 0.58
