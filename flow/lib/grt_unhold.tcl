# test controls free again before the stage's constraints are written
unset_case_analysis [get_ports {scan_en test_mode}]
