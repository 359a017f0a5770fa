# GALLEY-FRC timing modes and test port budgets

# Functional operation at 120 MHz, the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Memory BIST at 120 MHz with every macro's BIST enables held on
[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan shift at 20 MHz from the tester, core and ring clocks timed together
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan capture at 20 MHz from the tester, with scan_en free, so that its change is timed to every SCE pin
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TAP inputs change up to 10 ns after the falling edge of tck, which leaves 15 ns to the rising edge inside
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 10.0]

# TDO changes on the falling edge of tck; the next device needs it 15 ns before the rising edge, which leaves 10 ns inside
[[timing.port]]
name = ["tdo", "tdo_en"]
output_ns = [0.0, 15.0]

# Scan inputs from the tester between 10% and 40% of the core clock period after its edge
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [10.0, 40.0]

# Scan outputs strobed by the tester 40% of the core clock period ahead of the next edge
[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]

# Functional ports keep their functional budgets in scan shift and capture, where the tester drives and strobes them
[[timing.port]]
name = ["rx_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["st_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["fab_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]
