set main_period 20.0
set test_level 1

source [file join [file dirname [info script]] yarraman_eq.common.sdc]
