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

# Worst setup slack at SS that the LVT step reaches and the recovery of RVT
# cells keeps: release 1.1's figure with 30 ps for sign-off's parasitics.
# On the top's long nets sign-off reads about 5% more capacitance than the
# layout's extraction, so the path from u_chan3/evt_rsp, nine buffers long,
# read +102.4 ps at sign-off against +126.3 ps here (third build).
set setup_goal 111.4
set recovery_slack [expr {$setup_goal + 30.0}]

# Placement density. With the partition of the refused-element mark, the
# top's global route at 0.60 overflowed by one track on four gcell edges
# between the reorder buffer and the steering buffer of channel 2. With the
# partition of the seventh build, 0.58 filled one horizontal gcell edge there
# to its capacity (25 of 25 tracks), which the router counts as overflow.
set place_density 0.56
