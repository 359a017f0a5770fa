# Scan additions for the flow

# Every mode holds scan_en and test_mode by case analysis, so paths that start at them are never timed at
# sign-off. Take them out of the flow's repair too, which still sees the shift paths that scan_en selects.
set_false_path -from [get_ports {scan_en test_mode}]
