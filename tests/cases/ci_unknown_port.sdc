# Flow constraints with a false path from a misspelt port

source [file join [file dirname [info script]] ../../constraints/flow.sdc]

# Name scan_en as scan_enable, so that the false path holds no object
set_false_path -from [get_ports scan_enable]
