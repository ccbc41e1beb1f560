# The derivative has the ports, clocks, modes and budgets of the released level.
source [file join [file dirname [info script]] guymon_dcr_shift.sdc]
