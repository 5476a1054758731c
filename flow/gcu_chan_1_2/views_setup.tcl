# Channel partition views, release 1.2

source flow/gcu_chan_1_2/setup.tcl
source flow/common_1_2/views.tcl
