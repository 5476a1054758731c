# Channel partition settings, release 1.2

source flow/gcu_chan/setup.tcl
source flow/common_1_2/repair.tcl

# Constraints of release 1.2: the budgets of release 1.0 with minimum delays
# on the ports between the partition and the top
set sdc_file constraints/release_1_2/gcu_chan_func.sdc
set mode_sdc_files {
    func constraints/release_1_2/gcu_chan_func.sdc
    shift constraints/release_1_2/gcu_chan_shift.sdc
}

# Hold margin after the tree, after the global route and on the routed wires
set hold_margin 8
set eco_hold_margin 8

# Worst setup slack at SS that the recovery of RVT cells keeps, release
# 1.1's figure with 5 ps for the routed hold repair that follows it
set setup_goal 64.7
set recovery_slack [expr {$setup_goal + 5.0}]

# Setup slack at SS that the paths from req_ready keep inside the partition.
# They end the top's worst setup paths. The top's budget of 500 ps on
# chN_req_ready, its input buffer and its registers, clocked about 23 ps
# after the partition's own, bring req_ready to the pin about 34 ps later
# than the partition's budget of 530 ps assumes, and the view adds 5 ps: at
# 134.7 ps here, the top read +95.6 ps against its goal of +111.4.
set port_path_goals {req_ready 175.0}

# Clock slew target of the tree builder, at the slow corner. Sign-off holds
# the slew at the registers' clock pins to 60 ps at the typical corner, where
# a tree built to 60 ps here read 41.9 ps, so the leaves can take more
# registers each.
set clock_max_slew 75
