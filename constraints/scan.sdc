# Scan additions for the flow

# Take the paths from scan_en and test_mode out of the flow's repair, which still sees the shift paths that scan_en
# selects. The flow repairs at the 120 MHz functional period, where scan_en never switches, and sign-off's capture
# mode times scan_en at the 20 MHz tester period instead. test_mode is held by case analysis in every mode.
set_false_path -from [get_ports {scan_en test_mode}]
