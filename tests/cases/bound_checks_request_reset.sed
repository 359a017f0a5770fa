# Ring node whose held request address a ring reset clears
# file: rtl/ring_node.sv
# test: ring_reset
# expect: ring bridge request data changed
# Give the address register a reset from the synchronized ring reset
/^  always_ff @(posedge address_clk) begin$/,/^  end$/ {
  s/@(posedge address_clk)/@(posedge address_clk or negedge ring_rst_sync_n)/
  s/^    address <= ring_in_data;$/    if (!ring_rst_sync_n) begin\n      address <= '0;\n    end else begin\n      address <= ring_in_data;\n    end/
}
