# Capture constraints with scan_en held

source [file join [file dirname [info script]] ../../constraints/capture.sdc]

# Hold scan_en at 0, so that no path from it to a scan multiplexer or clock gate is timed
set_case_analysis 0 [get_ports scan_en]
