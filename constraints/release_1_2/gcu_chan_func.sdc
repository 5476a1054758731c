# Channel partition, functional mode, release 1.2

# Budgets of release 1.0
source [file join [file dirname [info script]] .. gcu_chan_func.sdc]

# Minimum delays between the partition and the top
source [file join [file dirname [info script]] gcu_chan_boundary.sdc]
