# Flow constraints with a crossing bound that matches no path

source [file join [file dirname [info script]] ../../constraints/flow.sdc]

# Bound ring to TAP without the guard that crossings.sdc puts around it; no path runs from ring_clk to tck
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks ring_clk] -to [get_clocks tck]
