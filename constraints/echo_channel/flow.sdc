# Channel partition, flow constraints

source constraints/echo_channel/func.sdc

# Free the test controls, so that placement and repair also see the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]

# Give the test controls the five functional periods of a 40 ns shift cycle. The flow
# times them only to repair the shift paths, and shift.sdc times them at sign-off.
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
