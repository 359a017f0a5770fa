# Ring bridge that answers a request cut by a core reset with status 3 from its response registers
# file: rtl/ring_bridge.sv
# test: core_reset_response
# expect: ring bridge response changed
# Raise the acknowledge for a request still up after the core reset, and reload the response with 3 and 0
s/^  logic capture;$/&\n  logic refuse;/
s/^  assign respond = (core_state == CORE_BUSY) && reg_done;$/  assign refuse = (core_state == CORE_IDLE) \&\& request_sync \&\& !core_ready \&\& settle[1];\n  assign respond = refuse || ((core_state == CORE_BUSY) \&\& reg_done);/
/^          if (capture) begin$/,/^          end else if (settle\[1\] && !request_sync && !ready_seen) begin$/ {
  s/^          end else if (settle\[1\] && !request_sync && !ready_seen) begin$/          end else if (refuse) begin\n            core_state <= CORE_ACKNOWLEDGE;\n            acknowledge <= 1'b1;\n&/
}
s/^    response_status <= reg_status;$/    response_status <= refuse ? STATUS_CORE_UNAVAILABLE : reg_status;/
s/^    response_rdata <= reg_rdata;$/    response_rdata <= refuse ? '0 : reg_rdata;/
