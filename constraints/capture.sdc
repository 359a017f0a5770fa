# Scan capture mode

set constraints [file dirname [info script]]
set core_period 50.0
set ring_period 50.0
set tck_period 50.0
set ring_with_core 1
set ring_core_hold 0
source [file join $constraints clocks.sdc]

# scan_en is left free here, unlike the other modes, so that each change between shift and capture is timed at the
# tester's period to every scan multiplexer and clock gate. The shift paths are then timed in this mode too.
# Hold test mode on, so that the tester drives every reset directly
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
