# TAP that makes the new instruction current on the rising edge of tck that leaves Update-IR
# file: rtl/jtag_tap.sv
# test: bist
# expect: instruction not updated on the falling edge of tck in Update-IR
# Clock instruction on the rising edge
/^  \/\/ Make the instruction current/,/^  end$/ s/@(negedge tck or negedge trst_n)/@(posedge tck or negedge trst_n)/
