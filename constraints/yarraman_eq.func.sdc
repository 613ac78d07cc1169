set main_period 6.51
set test_level 0

source [file join [file dirname [info script]] yarraman_eq.common.sdc]
