# Synthesis, placement and repair

# Functional clocks with scan enable and test mode left free, so that repair also sees the shift paths and the
# reset bypass; the four mode files hold them by case analysis for sign-off.
set constraints [file dirname [info script]]
set core_period 8.333
set ring_period 40.0
set tck_period 50.0
set ring_with_core 0
source [file join $constraints clocks.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints crossings.sdc]
