set main_period 6.51
set test_level 0

source [file join [file dirname [info script]] yarraman_eq.common.sdc]

# coefficient store
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set captures [get_pins -hierarchical *g_bank*.held*/D]
# A_DOUT is valid two cycles after the access, and the store issues no access to that macro
# in the cycle between, as an RTL assertion checks. Shift keeps the one-cycle check, because
# the chains load the launch registers with any value there.
set_multicycle_path -setup 2 -from $macros -to $captures
# hold stays at the launch edge of the read
set_multicycle_path -hold 1 -from $macros -to $captures
