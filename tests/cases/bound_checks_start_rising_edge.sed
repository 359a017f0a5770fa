# TAP that takes the BIST start on the rising edge of tck that leaves Update-DR
# file: rtl/jtag_tap.sv
# test: tap_stopped_tck
# expect: BIST start not taken on the falling edge of tck in Update-DR
# Clock start_request on the rising edge
/^  \/\/ Take the start on the falling edge/,/^  end$/ s/@(negedge tck or negedge trst_n)/@(posedge tck or negedge trst_n)/
