# Echo engine top level, flow constraints

source constraints/echo_engine/func.sdc

# Free the test controls, so that placement and repair also see the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]

# Give the test controls the five functional periods of a 40 ns shift cycle. The flow
# times them only to repair the shift paths, and shift.sdc times them at sign-off.
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]

# Bound the reset at the shift mode's figure, because the flow also sees the test-mode
# paths on which the pin drives every reset across the die
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 20.0
