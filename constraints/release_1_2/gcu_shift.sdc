# Top level, scan shift mode, release 1.2

# Budgets of release 1.0, which the top's outside ports keep
source [file join [file dirname [info script]] .. gcu_shift.sdc]
