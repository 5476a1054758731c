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
# between the reorder buffer and the steering buffer of channel 2.
set place_density 0.58

# Soft placement blockage beside each bank's pin edge, in um. A bank's 210
# pins stand on one vertical edge, the west one in R0 and the east one in MY,
# and their wires leave it on horizontal tracks. With the partition of the
# seventh build the global route at 0.58 filled a horizontal gcell edge
# 5 um under the pin edge of bank 2 to its capacity, and at 0.56 the first
# route overflowed five edges at the corners of the pin edges of banks 2 and
# 3. A blockage 3 um deep along each pin edge, from 3 um under the bank to 3
# um over it, keeps the global placer's cells off those tracks. Trial routes
# with it ended with no overflow at 0.56, 0.58 and 0.60 (the first route of
# 0.58 had none, those of 0.56 and 0.60 one edge each); 1.5 um deep still
# ended with one edge at 0.58.
set bank_pin_keepout 3.0
source flow/gcu_1_2/bank_edges.tcl
