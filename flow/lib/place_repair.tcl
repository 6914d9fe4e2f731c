# Setup repair sees the functional mode as sign-off times it, with the test
# controls held low. They are free again afterwards, so that hold repair
# after the clock tree also covers the shift paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PLACE) -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

detailed_placement
check_placement -verbose

# cells added by repair need their supply pins joined too
global_connect
