# GALLEY-FRC clock-domain crossings and structure exceptions

# The tester drives core_clk and ring_clk from one source in shift and capture. In func and bist the
# constraints cut the two clocks apart, so that they stay unrelated there.
related_clocks = [["core_clk", "ring_clk"]]

# Core and ring resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "reset synchronizer: asserted asynchronously and released through the two flip-flops of reset_sync, whose output test_mode at 0 selects"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test-mode reset bypass: test_mode at 1 passes the raw reset around reset_sync, so that the tester drives every core and ring reset pin directly"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "direct TAP reset without a synchronizer, as GALLEY-FRC interface, Test access port and memory BIST, requires, so that the TAPs of the chain leave Test-Logic-Reset on the same tck edge. tms is held high at the release, so the state flip-flops load their reset values again at the next rising edge and the instruction at the next falling edge, the start stays low outside Update-DR, and tdo can change only while tdo_en is low."

# Ring bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request"]
to = ["u_ring.u_bridge.u_request_sync.stage"]
reason = "handshake request, a level held until the acknowledge returns, into sync_2ff on core_clk. A scan chain that ends on the request drives scan_out from it too, which the entry for scan outputs below takes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.acknowledge", "u_ring.u_bridge.core_ready"]
reason = "handshake acknowledge, held until the request falls, and the core's ready level, each into sync_2ff on ring_clk. A core reset clears both. The acknowledge stays low until the core takes another request, and the ready level until the core has seen the ring side's copy low through u_ready_seen_sync, so the ring side sees each low level that a core reset makes, however short"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.u_ready_sync.q"]
to = ["u_ring.u_bridge.u_ready_seen_sync.stage"]
reason = "the ring side's synchronized copy of the core's ready level, back into sync_2ff on core_clk. After a core reset the core raises its ready level again only once this copy reads low, so a low copy stays low until the core has seen it, whatever the width of the reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.operation", "u_ring.address", "u_ring.wdata_high", "u_ring.wdata_low"]
to = ["u_ring.u_bridge.reg_write", "u_ring.u_bridge.reg_address", "u_ring.u_bridge.reg_wdata"]
reason = "handshake with held data: the ring node loads the operation and data of a taken packet before the request rises and takes no other packet until the acknowledge has returned, and the core clocks them through u_capture_gate only on the synchronized request. The data have no reset. A ring reset drops the request at once and leaves the data as they are, and after the release the node loads new data no sooner than the third ring_clk edge (80 ns), while the core's synchronized request falls within three core_clk edges (25 ns) of the drop"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.response_status", "u_ring.u_bridge.response_rdata"]
to = ["u_ring.response_status", "u_ring.response_rdata"]
reason = "handshake with held data: the core loads the response only on the edge that ends an access that it took and raises the acknowledge, and keeps it until it takes the next request, which the ring side raises only after it has seen the acknowledge fall. A core reset leaves the response registers as they are and a request that it cut unanswered, so they hold still while the ring side's synchronizer can still show an acknowledge from before the reset. The ring node selects and clocks the response only once the acknowledge has passed its synchronizer"

# Memory BIST start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request"]
reason = "BIST start, held by the TAP until the acknowledge returns, into sync_2ff on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.start_acknowledge", "u_mbist.running", "u_mbist.done"]
reason = "BIST acknowledge, running and done levels, each into sync_2ff on tck. A core reset clears running and done, which stay low until the next start. It sets the acknowledge, which stays high while a start is pending and otherwise falls within three core_clk edges of the release. The TAP can miss that pulse. A pulse that it sees only hides done, which the reset has cleared, and ends a start raised at about the same time, which the core has then either taken or not seen, as running shows"

[[crossing]]
scheme = "qualified"
from = ["u_*_collar.fail", "u_*_collar.first_fail_address"]
to = ["u_tap.data_shift"]
reason = "held data: the collars keep their results from the end of a run to the next start, and the TAP captures them only while the synchronized done is high and no start is pending. A core reset clears done but not the results, which have no reset, so a capture through a done synchronized before the reset takes the last run's results whole. Only a start changes them, and the TAP hides done from the moment that it raises one"

# Scan outputs
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "a chain that ends on a ring_clk flip-flop drives its scan_out, which the constraints time against core_clk. The tester strobes scan_out only in shift, where both clocks come from one source, and the port has no function in func and bist."

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1 with RESET_B tied high) that scan stitching places where a chain passes between core_clk and ring_clk. Each is open while its launching clock is low, which holds the shifted bit for half a cycle against the skew between the two clock trees."

# Unused status code bits
[[allow]]
what = "constant_output"
names = ["st_data[43]", "st_data[46]", "st_data[47]"]
reason = "st_data[47:40] carries the status code, and the codes of GALLEY-FRC interface, Status requests (0x01 to 0x04, 0x10 to 0x12 and 0x20) never set code bits 3, 6 and 7"
