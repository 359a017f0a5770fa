# Flow constraints with fab_credit left without input delay

source [file join [file dirname [info script]] ../../constraints/flow.sdc]

# Remove its maximum and minimum delay, both given against core_clk in ports.sdc
unset_input_delay -clock core_clk [get_ports fab_credit]
